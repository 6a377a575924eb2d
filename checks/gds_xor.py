# the kit's layer map is the layer properties file that the flow's KLayout
# technology names. the layers through V0 are every layer of that map that
# the router cannot draw, and the router's layers are those of the technology
# LEF from its first routing layer up. implant and threshold layers such as
# LVT count, since a swap of threshold flavour changes them alone.

import argparse
import os
import re
import sys
import time

import klayout.db as db


def router_layers(lef_path):
    names = []
    current = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                current = words[1]
            elif current and len(words) >= 2 and words[0] == "TYPE":
                if words[1] == "ROUTING" or names:
                    if words[1] in ("ROUTING", "CUT"):
                        names.append(current)
                current = None
    return set(names)


def layer_map_path(technology):
    found = re.search(r"<layer-properties_file>\s*(.*?)\s*</layer-properties_file>", open(technology).read())
    if not found or not found.group(1):
        return None
    return os.path.join(os.path.dirname(technology), found.group(1))


def map_layers(lyp_path):
    # entries read "<name>19 / 0 M1 drawing</name>" with "<source>19/0@1</source>"
    text = open(lyp_path).read()
    layers = []
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)</name>", entry)
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", entry)
        if name and source:
            words = name.group(1).split()
            layers.append((words[0], " ".join(words[1:]), int(source.group(1)), int(source.group(2))))
    return layers


# the flat shapes of both tops on one layer, compared in tiles on several
# threads; each tile's XOR is clipped to the tile so that none counts twice
def flat_xor(reference, revision, layer, datatype, threads):
    indexes = [layout.find_layer(layer, datatype) for layout in (reference, revision)]
    if None in indexes:
        return indexes, None
    processor = db.TilingProcessor()
    processor.input("before", reference.top_cell().begin_shapes_rec(indexes[0]))
    processor.input("after", revision.top_cell().begin_shapes_rec(indexes[1]))
    xor = db.Region()
    processor.output("xor", xor)
    processor.dbu = reference.dbu
    processor.tile_size(20, 20)
    processor.threads = threads
    processor.queue("_output(xor, (before ^ after) & _tile, false)")
    processor.execute(f"xor of {layer}/{datatype}")
    return indexes, xor


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("reference")
    parser.add_argument("revision")
    args = parser.parse_args()
    result = f"gds_xor_{args.name}"

    def stop(reason):
        print(f"gds xor: {reason}")
        sys.exit(1)

    start = time.time()
    try:
        layer_map = layer_map_path(args.technology)
        if layer_map is None:
            stop(f"{args.technology} names no layer map")
        routed = router_layers(args.tech_lef)
        layers = [entry for entry in map_layers(layer_map) if entry[0] not in routed]
    except OSError as error:
        stop(f"cannot read {error.filename}")
    if not routed or not layers:
        stop(f"no layers through V0 from {layer_map} and {args.tech_lef}")
    vias = [entry for entry in layers if entry[0] == "V0" and entry[1] == "drawing"]
    if not vias:
        stop(f"the layer map has no V0 drawing below the router's layers {sorted(routed)}")

    designs = []
    for path in (args.reference, args.revision):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            stop(f"cannot read {path}: {error}")
        if len(layout.top_cells()) != 1:
            stop(f"{path} has {len(layout.top_cells())} top cells")
        designs.append(layout)
    reference, revision = designs
    if reference.dbu != revision.dbu:
        stop(f"database units differ: {reference.dbu} and {revision.dbu} um")
    if reference.find_layer(vias[0][2], vias[0][3]) is None:
        stop(f"{args.reference} holds no V0 ({vias[0][2]}/{vias[0][3]})")
    print(f"gds xor: {reference.top_cell().name} against {revision.top_cell().name}, "
          f"read in {time.time() - start:.0f} s")

    differing = 0
    compared = 0
    for name, purpose, layer, datatype in layers:
        indexes, xor = flat_xor(reference, revision, layer, datatype, args.threads)
        label = f"{layer}/{datatype} {name} {purpose}"
        if indexes == [None, None]:
            print(f"layer {label}: in neither")
            continue
        if xor is None:
            print(f"layer {label}: missing in {args.reference if indexes[0] is None else args.revision}")
            differing += 1
            continue
        compared += 1
        if xor.is_empty():
            print(f"layer {label}: no difference")
        else:
            box = xor.bbox()
            print(f"layer {label}: {xor.count()} differing shapes within "
                  f"({box.left * reference.dbu:.3f} {box.bottom * reference.dbu:.3f}) "
                  f"({box.right * reference.dbu:.3f} {box.top * reference.dbu:.3f}) um")
            differing += 1

    print(f"gds xor: {compared} layers compared in {time.time() - start:.0f} s")
    status = "PASS" if differing == 0 else "FAIL"
    print(f"CHECK {result} {status} {differing} layers (limit 0)")


if __name__ == "__main__":
    main()
