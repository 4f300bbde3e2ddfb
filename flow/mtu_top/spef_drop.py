#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list, one name a line.

An ECO session estimates every net from placement and then reads the routed
SPEF, so that the nets that an earlier session changed keep their estimate
instead of parasitics that no longer fit their pins.
"""

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("names")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.names) as stream:
        dropped = {plain(line.strip()) for line in stream if line.strip()}

    index_names = {}
    found = set()
    kept = 0
    skipped = 0
    section = None
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = "nets"
            if section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) != 2:
                    sys.exit(f"spef_drop: unparsed name map line: {line.rstrip()}")
                index_names[fields[0]] = plain(fields[1])
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"spef_drop: unparsed net line: {line.rstrip()}")
                name = index_names.get(fields[1], plain(fields[1]))
                skipping = name in dropped
                if skipping:
                    found.add(name)
                    skipped += 1
                else:
                    kept += 1
            if not skipping:
                target.write(line)
            if line.startswith("*END"):
                skipping = False

    if not kept:
        sys.exit(f"spef_drop: no nets in {args.spef}")
    print(f"spef_drop: {kept} nets kept, {skipped} dropped; "
          f"{len(dropped) - len(found)} of the {len(dropped)} listed nets had no entry (new nets)")


if __name__ == "__main__":
    main()
