#!/usr/bin/env python3
"""Print the [power] sources of a routed level: the ends of its edge straps, for signoff."""

import re
import sys

# edge, layer whose straps end there
EDGES = (("west", "TopMetal2"), ("east", "TopMetal2"), ("north", "TopMetal1"))
INSET = 1.0


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: feed_points.py DEF NET...")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    nets = {match.group(1): match.group(2)
            for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.S | re.M)}

    print("[power]")
    for name in sys.argv[2:]:
        if name not in nets:
            sys.exit("feed_points: no special net %s" % name)
        points = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"(TopMetal[12]) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", nets[name]):
            x1, y1, x2, y2 = (int(v) / units for v in (x1, y1, x2, y2))
            for edge, wanted in EDGES:
                if layer != wanted:
                    continue
                if edge == "west" and y1 == y2 and min(x1, x2) <= die[0] + INSET:
                    points.append((layer, die[0] + INSET, y1))
                elif edge == "east" and y1 == y2 and max(x1, x2) >= die[2] - INSET:
                    points.append((layer, die[2] - INSET, y1))
                elif edge == "north" and x1 == x2 and max(y1, y2) >= die[3] - INSET:
                    points.append((layer, x1, die[3] - INSET))
        if not points:
            sys.exit("feed_points: %s has no strap at the west, east or north edge" % name)
        rows = ",\n  ".join('["%s", %.2f, %.2f]' % point for point in sorted(set(points)))
        print("sources.%s = [\n  %s,\n]" % (name, rows))


if __name__ == "__main__":
    main()
