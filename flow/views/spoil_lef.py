#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a spoilt copy of a LEF abstract for the check's bad input.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove", required=True, help="pin to leave out")
    parser.add_argument("--move", required=True, help="pin to move 5 um into the block")
    parser.add_argument("--distance", type=float, default=5.0)
    args = parser.parse_args()

    spoilt = []
    pin = None
    removed = moved = False
    for line in open(args.lef).read().split("\n"):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        current = pin
        if words[:1] == ["END"] and words[1:] == [pin]:
            pin = None
        if current == args.remove:
            removed = True
            continue
        if current == args.move and words[:1] == ["RECT"]:
            # Inward from the edge that the pin touches: along x for a pin on a vertical edge
            x0, y0, x1, y1 = map(float, words[1:5])
            inward = args.distance if x0 == 0 or y0 == 0 else -args.distance
            if x1 - x0 > y1 - y0:
                x0, x1 = x0 + inward, x1 + inward
            else:
                y0, y1 = y0 + inward, y1 + inward
            line = f"{line[:line.index('RECT')]}RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"
            moved = True
        spoilt.append(line)

    if not removed or not moved:
        print(f"spoil_lef: found {'no' if not removed else ''} pin {args.remove} to remove, "
              f"{'no' if not moved else ''} pin {args.move} to move")
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(spoilt))
    print(f"spoil_lef: {args.out} lacks {args.remove} and has {args.move} {args.distance:g} um inside the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
