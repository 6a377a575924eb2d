#!/usr/bin/env python3
import hashlib
import os
import re
import sys

import yaml

USAGE = "usage: stage_inputs.py STAMP VARS STAGE [FILE ...]"


# variables that the flow's list gives to other stages alone; the digest
# takes all others, those that the list does not know among them, but for the
# GDS files, which only the final stage reads, and the configuration file,
# whose settings count one by one
def other_stages_variables(stage, names, known):
    others = {"DESIGN_CONFIG"}
    for name in names:
        stages = (known.get(name) or {}).get("stages") or []
        if "GDS" in name:
            stages = ["final"]
        if stages and "All stages" not in stages and stage not in stages:
            others.add(name)
    return others


# make's command line reaches the flow through MAKEFLAGS, and the project's
# own variables on it are left out: the thread counts give the same layout at
# any count, and a setting that the configuration reads counts in the
# variables that it sets
def command_line_variables(known):
    words = re.split(r"(?<!\\) ", os.environ.get("MAKEFLAGS", ""))
    if "--" not in words:
        return set()
    names = {re.match(r"\w*", word).group() for word in words[words.index("--") + 1:]}
    return names - set(known)


def read_variables(path):
    flow_home = os.environ["FLOW_HOME"]
    values = {}
    pattern = re.compile(r'^export ([A-Za-z_][A-Za-z0-9_]*)="(.*)"$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                values[match.group(1)] = match.group(2).replace("${FLOW_HOME}", flow_home)
    if not values:
        sys.exit(f"stage_inputs: no variables read from {path}")
    return values


# Tcl scripts that a script sources by name from its own folder
def sourced_scripts(path):
    folder = os.path.dirname(path)
    with open(path, errors="replace") as handle:
        text = handle.read()
    names = re.findall(r"source\b[^\n]*?([A-Za-z0-9_]+\.tcl)", text)
    return [os.path.join(folder, name) for name in names
            if os.path.isfile(os.path.join(folder, name))]


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    stamp, variables_path, stage = sys.argv[1:4]
    extra = sys.argv[4:]

    listing = os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")
    with open(listing) as handle:
        known = yaml.safe_load(handle)
    values = read_variables(variables_path)
    others = other_stages_variables(stage, values, known) | command_line_variables(known)
    # the level's own results, GDS among them, are outputs of some stage
    outputs = os.path.realpath(values["WORK_HOME"]) + os.sep
    entries = {}
    files = []
    for name in sorted(values):
        # a value that names the level's own results says nothing of a
        # stage's inputs, nor do the flow's lists of the results folder
        # (RESULTS_DEF, RESULTS_V and the like), which hold bare file names
        # and grow as the stages write
        if name in others or name.startswith("RESULTS_") or values["WORK_HOME"] in values[name]:
            continue
        entries[name] = hashlib.sha256(values[name].encode()).hexdigest()
        files.extend(token for token in values[name].split()
                     if os.path.isfile(token) and not os.path.realpath(token).startswith(outputs))

    for path in extra:
        if not os.path.isfile(path):
            sys.exit(f"stage_inputs: {path} does not exist")
    files.extend(extra)

    seen = set()
    while files:
        path = os.path.realpath(files.pop(0))
        if path in seen:
            continue
        seen.add(path)
        if path.endswith(".tcl"):
            files.extend(sourced_scripts(path))
    for path in seen:
        with open(path, "rb") as handle:
            entries[path] = hashlib.sha256(handle.read()).hexdigest()

    # the stamp keeps its date unless an entry changes, so make runs a stage
    # again when the content of its inputs changes and never on a date alone;
    # the entries that changed are named
    text = "".join(f"{key} {entries[key]}\n" for key in sorted(entries))
    old = {}
    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
        with open(stamp) as handle:
            old = dict(line.rsplit(" ", 1) for line in handle.read().splitlines() if " " in line)
    changed = sorted(key for key in set(entries) | set(old) if entries.get(key) != old.get(key))
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
    named = ", ".join(os.path.basename(key) for key in changed[:4]) + (", ..." if len(changed) > 4 else "")
    print(f"stage_inputs: {stage} inputs changed ({len(changed)}: {named}), {stamp} rewritten")


if __name__ == "__main__":
    main()
