#!/usr/bin/env python3
# make reruns a stage when this hash of its inputs changes, never on file dates
import hashlib
import os
import re
import sys

import yaml

STAGES = {
    "synth": {"synth"},
    "floorplan": {"floorplan"},
    "place": {"place"},
    "cts": {"cts"},
    "route": {"grt", "route"},
    "final": {"final"},
}

# settings that only this flow's own hooks read
OWN = {
    "SCAN_CHAINS": ["place"],
    "SCAN_SYNC_FIRST": ["place", "cts"],
    "SCAN_FROM_SOUTH": ["place"],
    "POST_CTS_SDC": ["cts"],
    "GRT_SDC": ["grt"],
    "TC_LIB_FILES": ["views"],
    "ROUTE_PATCH_TCL": ["final"],
    "ROUTE_PATCH_VT": ["final"],
    "ROUTE_PATCH_LEF": ["route", "final"],
    "ROUTE_PATCH_WC_LIBS": ["route", "final"],
    "ROUTE_PATCH_BC_LIBS": ["route", "final"],
    "ROUTE_PATCH_CLOCK_SLEW": ["final"],
    "ROUTE_PATCH_HOLD_SINKS": ["final"],
    "ROUTE_PATCH_TRUNK_TOLERANCE": ["route", "final"],
    "ROUTE_PATCH_CLOCK_LATEST": ["route", "final"],
    "ROUTE_PATCH_CLOCK_SPREAD": ["route", "final"],
    "CLOCK_WIRE_RC": ["cts"],
    "SLICE_CLOCK_INSERTION_FILE": ["cts", "grt", "final"],
}


def logical_lines(path):
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        include = re.match(r"-?include\s+(\S+)", line)
        if include:
            yield from logical_lines(include.group(1))
        else:
            yield line


def named_files(text):
    for word in re.split(r"[\s\"'{}()=]+", text):
        if word and os.path.isfile(word):
            yield word


def with_sources(path, seen):
    if path in seen:
        return
    seen.add(path)
    if path.endswith(".tcl") or path.endswith(".sdc"):
        for match in re.finditer(r"^\s*source\s+(\S+)", open(path).read(), re.M):
            if os.path.isfile(match.group(1)):
                with_sources(match.group(1), seen)


def main():
    stage, config, *extra = sys.argv[1:]
    wanted = STAGES[stage]
    known = yaml.safe_load(open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")))
    known.update({name: {"stages": stages} for name, stages in OWN.items()})
    digest = hashlib.sha256()
    files = set()

    for line in logical_lines(config):
        setting = re.match(r"(?:export\s+)?([A-Za-z0-9_]+)\s*[:?+]?=", line)
        if setting:
            stages = set(known.get(setting.group(1), {}).get("stages", ["All stages"]))
            if "All stages" not in stages and not stages & wanted:
                continue
        digest.update(line.encode() + b"\n")
        for path in named_files(line):
            with_sources(path, files)

    for item in extra:
        if os.path.isfile(item):
            with_sources(item, files)
        else:
            digest.update(item.encode() + b"\n")

    for path in sorted(files):
        digest.update(path.encode() + b"\0" + open(path, "rb").read())
    if os.environ.get("STAGE_HASH_VERBOSE"):
        print("\n".join(sorted(files)), file=sys.stderr)
    print(digest.hexdigest())


if __name__ == "__main__":
    main()
