#!/usr/bin/env python3
"""Prints the [power] sources of signoff/cre.toml: package bumps on a 50 um pitch for each rail.

The bumps of the two rails interleave, VDD on the odd multiples of 25 um and VSS on the even
ones. Each bump is a 16 um pad. Its centre moves along x to the nearest point, inside the core, midway between two
M9 straps of its net (flow/pdn.tcl: pitch 10.8 um, width 1.6 um, VSS first at 2.7 um, VDD 5.4 um
further on), so that the pad lies over both, and it feeds each of the two straps at five points
spaced 3.5 um along the strap. A bump with no such point within one strap pitch is dropped.
"""

WIDTH, HEIGHT = 219.456, 194.4
NOTCH_X, NOTCH_Y = WIDTH - 109.728, HEIGHT - 97.2
CORE_INSET = 2.16
PITCH, FIRST = 10.8, {"VSS": 2.7, "VDD": 8.1}
BUMP = 50.0
PAD = 16.0
STRAP = 1.6
FEEDS = (-7.0, -3.5, 0.0, 3.5, 7.0)


def pad_x(net, x, y):
    """Centre of the pad nearest x that lies midway between two straps of the net and inside the
    core, or None."""
    k = (x - FIRST[net]) / PITCH - 0.5
    for j in sorted((int(k) - 1, int(k), int(k) + 1, int(k) + 2), key=lambda j: abs(j - k)):
        cx = FIRST[net] + (j + 0.5) * PITCH
        if abs(cx - x) <= PITCH and inside(cx, y):
            return cx
    return None


def inside(x, y):
    """True when the pad centred at x, y lies inside the core's L."""
    half = PAD / 2
    if x - half < 0 or x + half > WIDTH or y - half < CORE_INSET:
        return False
    top = NOTCH_Y - CORE_INSET if x + half > NOTCH_X else HEIGHT - CORE_INSET
    return y + half <= top


def points(net, start):
    found = []
    y = start
    while y < HEIGHT:
        x = start
        while x < WIDTH:
            cx = pad_x(net, x, y)
            if cx is not None:
                for sx in (cx - PITCH / 2, cx + PITCH / 2):
                    assert abs(sx - cx) + STRAP / 2 <= PAD / 2
                    found.extend(["M9", round(sx, 3), round(y + dy, 3)] for dy in FEEDS)
            x += BUMP
        y += BUMP
    return found


for net, start in (("VDD", 25.0), ("VSS", 50.0)):
    body = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points(net, start))
    print(f"sources.{net} = [{body}]")
