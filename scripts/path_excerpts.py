#!/usr/bin/env python3
"""Copies the worst setup and hold path of each mode at SS and FF out of a sign-off run's reports."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default="build/signoff/cre", help="folder of the sign-off run")
parser.add_argument("--out", required=True, help="folder of the excerpts")
parser.add_argument("--label", required=True, help="the run, as the excerpts name it")
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for mode in ("func", "shift"):
    for kind, corner in (("setup", "SS"), ("setup", "FF"), ("hold", "SS"), ("hold", "FF")):
        report = pathlib.Path(args.signoff) / "timing" / mode / corner / f"{kind}.rpt"
        if not report.is_file():
            sys.exit(f"path_excerpts: no report {report}")
        paths = [block for block in re.split(r"\n(?=Startpoint:)", report.read_text()) if "slack" in block]
        slacks = []
        for block in paths:
            match = re.search(r"(-?\d+\.\d+)\s+slack", block)
            if not match:
                sys.exit(f"path_excerpts: a path in {report} has no slack line")
            slacks.append(float(match.group(1)))
        if not paths:
            sys.exit(f"path_excerpts: no path in {report}")
        worst = paths[slacks.index(min(slacks))]
        head = (f"Worst {kind} path, mode {mode}, corner {corner}, from the sign-off report "
                f"timing/{mode}/{corner}/{kind}.rpt of {args.label} (written by scripts/path_excerpts.py)\n\n")
        (out / f"{mode}_{kind}_{corner}.txt").write_text(head + worst.strip() + "\n")
        print(f"{mode} {kind} {corner}: slack {min(slacks):.4f} ns")
