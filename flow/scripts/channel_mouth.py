#!/usr/bin/env python3
"""Count the nets whose global route crosses each channel mouth of the top, by kind."""
import collections
import re
import sys

USAGE = "usage: channel_mouth.py ROUTE_GUIDE TOP_DEF LANE_LEF"
VERTICAL = {"M3", "M5", "M7"}
REPEATER = re.compile(r"(BUF|INV|HB|CKINV)")


def lane_size(lef_path, units):
    with open(lef_path) as handle:
        match = re.search(r"^MACRO irb_lane\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S | re.M)
    if not match:
        sys.exit(f"channel_mouth: no size of irb_lane in {lef_path}")
    return round(float(match.group(1)) * units), round(float(match.group(2)) * units)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    lanes = {}
    for match in re.finditer(r"^\s*- (u_lane\d) irb_lane \+ \w+ \( (\d+) (\d+) \)", text, re.M):
        lanes[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if sorted(lanes) != ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]:
        sys.exit(f"channel_mouth: lanes {sorted(lanes)} placed in {path}")
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) \+", components, re.M))
    nets = {}
    section = text[text.index("\nNETS "):]
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]*\))*)", section, re.M):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return units, lanes, masters, nets


# a buffered net counts by the ends of its whole repeater chain
def chain_ends(name, nets, repeater_nets):
    seen = {name}
    pending = [name]
    ends = []
    while pending:
        net = pending.pop()
        for component, pin in nets.get(net, []):
            if component in repeater_nets:
                for other in repeater_nets[component]:
                    if other not in seen:
                        seen.add(other)
                        pending.append(other)
            else:
                ends.append((component, pin))
    return ends


def kind_of(ends):
    for component, pin in ends:
        if component.startswith("u_lane") and pin.startswith("hdr_"):
            return f"{component} header"
        if component.startswith("u_lane") and pin.startswith("desc_"):
            return f"{component} descriptor"
    for component, pin in ends:
        if (component == "PIN" and pin.startswith("s_axi")) or component.startswith("u_axi_slave"):
            return "AXI"
    for component, pin in ends:
        if "scan" in pin and (component == "PIN" or component.startswith("u_lane")):
            return "scan"
    for component, pin in ends:
        if component == "PIN":
            return "port " + re.sub(r"\[.*", "", pin)
    return "band"


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    guide_path, def_path, lef_path = sys.argv[1:]
    units, lanes, masters, nets = read_def(def_path)
    width, height = lane_size(lef_path, units)

    repeater_nets = collections.defaultdict(list)
    for net, connections in nets.items():
        for component, pin in connections:
            if component != "PIN" and REPEATER.match(masters.get(component, "")):
                repeater_nets[component].append(net)

    # each channel's span, and the row of the lanes' band edge
    mouths = {
        "south": (lanes["u_lane2"][0] + width, lanes["u_lane3"][0], lanes["u_lane2"][1] + height),
        "north": (lanes["u_lane0"][0] + width, lanes["u_lane1"][0], lanes["u_lane0"][1]),
    }
    crossing = {name: set() for name in mouths}
    net = None
    with open(guide_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
                continue
            if len(fields) != 5 or fields[4] not in VERTICAL:
                continue
            x0, y0, x1, y1 = map(int, fields[:4])
            for name, (left, right, row) in mouths.items():
                if x0 < right and x1 > left and y0 < row < y1:
                    crossing[name].add(net)

    for name, (left, right, row) in mouths.items():
        kinds = collections.Counter(kind_of(chain_ends(net, nets, repeater_nets)) for net in crossing[name])
        print(f"{name} mouth: channel {left / units:.3f} to {right / units:.3f} um ({(right - left) / units:.3f} um) "
              f"at y {row / units:.3f} um, {len(crossing[name])} nets")
        for kind, count in sorted(kinds.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {count:5d} {kind}")


if __name__ == "__main__":
    main()
