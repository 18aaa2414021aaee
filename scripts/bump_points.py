#!/usr/bin/env python3
"""Prints the [power] sources of signoff/cre.toml: package bumps on a 50 um pitch for each rail.

The bumps of the two rails interleave, VDD on the odd multiples of 25 um and VSS on the even
ones. Each point moves along x to the centre of the nearest M9 strap of its net (flow/pdn.tcl:
pitch 10.8 um, VSS first at 2.7 um, VDD 5.4 um further on), and points in the notch are dropped.
"""

WIDTH, HEIGHT = 223.776, 194.4
NOTCH_X, NOTCH_Y = WIDTH - 113.184, HEIGHT - 97.2
CORE_INSET = 2.16
PITCH, FIRST = 10.8, {"VSS": 2.7, "VDD": 8.1}
BUMP = 50.0


def strap_x(net, x):
    k = round((x - FIRST[net]) / PITCH)
    centre = FIRST[net] + k * PITCH
    while centre + 0.8 > WIDTH:
        centre -= PITCH
    return round(centre, 3)


def points(net, start):
    found = []
    y = start
    while y < HEIGHT - CORE_INSET:
        x = start
        while x < WIDTH:
            sx = strap_x(net, x)
            top = NOTCH_Y - CORE_INSET if sx > NOTCH_X else HEIGHT - CORE_INSET
            if CORE_INSET < y < top - 1.0:
                found.append(["M9", sx, round(y, 3)])
            x += BUMP
        y += BUMP
    return found


for net, start in (("VDD", 25.0), ("VSS", 50.0)):
    body = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points(net, start))
    print(f"sources.{net} = [{body}]")
