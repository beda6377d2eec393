#!/usr/bin/env python3
"""Utilization of the core as the plan defines it, and the 3:2 outline."""

import argparse
import math
import sys

from layout_read import Def, Lef

ASPECT = 1.5
TOLERANCE_UM = 0.5
KEEPOUT_SHARE = 0.25


def areas(design, lef, partition):
    """Standard-cell area without fill and decap, SRAM area, and the partition copies."""
    cells, srams, copies, unknown = 0.0, 0.0, 0, set()
    for master, *_ in design.components.values():
        if master == partition:
            copies += 1
        elif master not in lef.sizes or master not in lef.classes:
            unknown.add(master)
        elif lef.classes[master].startswith("CORE"):
            if "SPACER" not in lef.classes[master]:
                cells += lef.sizes[master][0] * lef.sizes[master][1]
        elif lef.classes[master].startswith("BLOCK"):
            srams += lef.sizes[master][0] * lef.sizes[master][1]
        else:
            unknown.add(master)
    if unknown:
        raise ValueError("%s: no LEF size or class for %s" % (design.path, ", ".join(sorted(unknown))))
    return cells, srams, copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--partition", required=True, help="the partition's DEF")
    parser.add_argument("--partition-name", default="l0c_quad")
    parser.add_argument("--target", type=float, default=0.52)
    parser.add_argument("--frozen-top", help="the frozen design's top DEF, whose outline an ECO keeps")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    faults = 0

    def check(condition, text):
        nonlocal faults
        print("%s  %s" % ("ok  " if condition else "FAIL", text))
        faults += 0 if condition else 1

    try:
        lef = Lef(arguments.lefs)
        top = Def(arguments.top)
        quad = Def(arguments.partition)
        top_cells, top_srams, copies = areas(top, lef, arguments.partition_name)
        quad_cells, quad_srams, _ = areas(quad, lef, arguments.partition_name)
        if not top.rows:
            raise ValueError("%s has no rows" % arguments.top)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print("FAIL  inputs read (%s)" % error)
        sys.exit(1)

    width, height = top.die[2] - top.die[0], top.die[3] - top.die[1]
    core_x1 = min(row[0] for row in top.rows)
    core_x2 = max(row[0] + row[2] for row in top.rows)
    core_y1 = min(row[1] for row in top.rows)
    core_y2 = max(row[1] + lef.sites[row[3]][1] for row in top.rows)
    core = (core_x2 - core_x1) * (core_y2 - core_y1)
    keepout = (KEEPOUT_SHARE * height) ** 2
    cells = top_cells + copies * quad_cells
    srams = top_srams + copies * quad_srams
    used = cells + srams
    utilization = used / (core - keepout)

    print("      standard cells %.0f um2 (top %.0f, %d partitions of %.0f), without fill and decap" % (
        cells, top_cells, copies, quad_cells))
    print("      SRAMs %.0f um2 (top %.0f, %d partitions of %.0f)" % (srams, top_srams, copies, quad_srams))
    print("      die %.2f x %.2f um, %.0f um2; core %.2f x %.2f um, keep-out %.2f um square" % (
        width, height, width * height, core_x2 - core_x1, core_y2 - core_y1, KEEPOUT_SHARE * height))

    # the outline that the target gives, with the core on the die as the top is built
    target_height = math.sqrt(used / arguments.target / (ASPECT - KEEPOUT_SHARE ** 2))
    target_width = ASPECT * target_height
    print("      at %.0f%%: die %.2f x %.2f um, %.0f um2" % (
        100 * arguments.target, target_width, target_height, target_width * target_height))

    check(copies == 4, "four partitions in the top (%d)" % copies)
    check(abs(width - ASPECT * height) <= TOLERANCE_UM, "outline %.2f x %.2f um is 3:2 within %.1f um" % (
        width, height, TOLERANCE_UM))
    if arguments.frozen_top:
        # an ECO keeps the outline fixed at RTL freeze, so its utilization is only reported
        frozen_die = Def(arguments.frozen_top).die
        check(top.die == frozen_die, "outline of the frozen top kept (%s)" % (frozen_die,))
        print("note  utilization %.1f%% of the core less the keep-out, against %.0f%% at RTL freeze" % (
            100 * utilization, 100 * arguments.target))
    else:
        check(utilization <= arguments.target + 0.0005, "utilization %.1f%% of the core less the keep-out, at most %.0f%%" % (
            100 * utilization, 100 * arguments.target))
    if utilization < arguments.target - 0.01:
        print("note  the outline is larger than the target gives, as where the partition row sets its width")
    print("%d faults" % faults)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
