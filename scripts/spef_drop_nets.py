#!/usr/bin/env python3
"""Copy of a SPEF file without the parasitics of the listed nets.

The ECO's repair times the released nets on their extracted parasitics and the changed ones on
the placement estimate: the estimate is made for every net first, then this copy, which leaves
out the changed nets, is read over it. Names compare without SPEF's and the database's escapes.
Fails on a SPEF without a name map or without D_NET sections. Listed nets that the SPEF does
not hold (the change's new nets) are counted.
"""

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop", required=True, help="file with one database net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.drop) as channel:
        drop = {plain(line.strip()) for line in channel if line.strip()}

    names = {}
    kept = dropped = 0
    found = set()
    section = None
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
                out.write(line)
                continue
            if section == "map":
                if line.startswith("*") and " " in line and not line.startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND")):
                    index, name = line.split(" ", 1)
                    names[index] = plain(name.strip())
                    out.write(line)
                    continue
                section = None
            if line.startswith("*D_NET"):
                index = line.split()[1]
                name = names.get(index, plain(index))
                skipping = name in drop
                if skipping:
                    found.add(name)
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if line.startswith("*END"):
                skipping = False
    if not names or kept + dropped == 0:
        print(f"error: {args.spef} has no name map or no D_NET section", file=sys.stderr)
        return 1
    print(f"spef_drop_nets: {kept} nets kept, {dropped} left out; "
          f"{len(drop - found)} listed nets not in the SPEF (new nets)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
