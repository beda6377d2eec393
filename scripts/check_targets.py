#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure, on the routed levels and on
sign-off's reports."""

import argparse
import json
import re
import sys

import check_floorplan
from layout_read import Def, Lef, overlaps

CHANNEL_LIMIT_UM = 30.0
KEEPOUT_SHARE = 0.25
KEEPOUT_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Cont", "Via1", "Via2", "Via3"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
GRID_LAYERS = {"TopMetal1"}
IR_LIMIT_PCT = 3.0
ECO_LIMIT = 0.05


def partitions(design, name):
    return sorted((x, y, instance) for instance, (master, x, y, _) in design.components.items() if master == name)


def keepout_box(design):
    side = KEEPOUT_SHARE * (design.die[3] - design.die[1])
    return (design.die[2] - side, design.die[3] - side, design.die[2], design.die[3])


def channels(arguments, faults):
    lef = Lef(arguments.lefs)
    design = Def(arguments.top)
    quads = partitions(design, arguments.partition_name)
    faults.check(len(quads) == 4, "four partitions (%d)" % len(quads))
    width, height = lef.sizes[arguments.partition_name]
    faults.check(len({round(y, 3) for _, y, _ in quads}) == 1, "partitions in one row")
    for (x1, _, west), (x2, _, east) in zip(quads, quads[1:]):
        gap = x2 - (x1 + width)
        faults.check(0 <= gap <= CHANNEL_LIMIT_UM, "channel %s to %s %.2f um, at most %.0f" % (
            west, east, gap, CHANNEL_LIMIT_UM))
    keepout = keepout_box(design)
    faults.check(max(y for _, y, _ in quads) + height <= keepout[1], "partitions below the keep-out")


def keepout(arguments, faults):
    lef = Lef(arguments.lefs)
    design = Def(arguments.top, lef, routing=True)
    box = keepout_box(design)
    print("      keep-out %.2f um square from (%.2f, %.2f)" % (box[2] - box[0], box[0], box[1]))
    inside = []
    for name, (master, x, y, orient) in design.components.items():
        if master not in lef.sizes:
            raise ValueError("no LEF size for %s" % master)
        width, height = lef.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps((x, y, x + width, y + height), box):
            inside.append(name)
    faults.check(not inside, "no cell in the keep-out (%d%s)" % (len(inside), ", " + inside[0] if inside else ""))
    shapes = [shape for shape in design.shapes if shape[0] in KEEPOUT_LAYERS and overlaps(shape[2:], box)]
    faults.check(design.shapes, "routing read (%d shapes)" % len(design.shapes))
    nets = sorted({shape[1] for shape in shapes})
    faults.check(not shapes, "no Metal1 to Metal4 wire or via in the keep-out (%d shapes on %d nets%s)" % (
        len(shapes), len(nets), ", first " + nets[0] if nets else ""))
    pins = [name for name, (layers, where, _) in design.pins.items()
            if where and layers and set(layers) & KEEPOUT_LAYERS and overlaps((*where, *where), box)]
    faults.check(not pins, "no pin on Metal1 to Metal4 in the keep-out (%d)" % len(pins))
    above = sorted({shape[0] for shape in design.shapes if overlaps(shape[2:], box)})
    print("      layers over the keep-out: %s" % (", ".join(above) or "none"))


def pins(arguments, faults):
    design = Def(arguments.top)
    check_floorplan.check_pins(design, faults, r"tdc_", [r"link_", r"axil_"],
                               [r"burst_", r"tick40$", r"clk$", r"reg_clk$", r"rst_n$", r"reg_rst_n$", r"scan_",
                                r"test_mode$"])
    check_floorplan.tdc_board_order(design, faults, 16, 34)
    sides = {}
    for name, (_, where, use) in design.pins.items():
        if use not in ("POWER", "GROUND") and where:
            sides.setdefault(check_floorplan.side(where, design.die), []).append(name)
    print("      %s" % ", ".join("%s %d" % (edge, len(names)) for edge, names in sorted(sides.items())))


def layers(arguments, faults):
    lef = Lef(arguments.lefs)
    name = arguments.partition_name
    if name not in lef.pin_layers:
        raise ValueError("no LEF of %s" % name)
    signal = {layer for layer, entries in lef.pin_layers[name].items()
              if any(use not in ("POWER", "GROUND") for _, use in entries)}
    supply = {layer for layer, entries in lef.pin_layers[name].items()
              if any(use in ("POWER", "GROUND") for _, use in entries)}
    blocked = lef.obstructions[name]
    faults.check(signal and signal <= SIGNAL_LAYERS, "signal pins on %s, within Metal1 to Metal5" %
                 ", ".join(sorted(signal)))
    faults.check(supply == GRID_LAYERS, "supply pins on %s, the grid's TopMetal1" % ", ".join(sorted(supply)))
    faults.check(blocked and blocked <= SIGNAL_LAYERS | GRID_LAYERS,
                 "obstructions on %s, up to TopMetal1" % ", ".join(sorted(blocked)))


def drops(path):
    """{supply net: drop in percent} from a sign-off report."""
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError("%s has no ir check" % path)
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"(-?[\d.]+(?:e-?\d+)?) %", item.get("text", ""))
        if not value:
            raise ValueError("%s: drop of %s not understood: %s" % (path, match.group(1), item.get("text")))
        found[match.group(1)] = float(value.group(1))
    if not found:
        raise ValueError("%s: the ir check measured no supply net" % path)
    return report.get("name", path), found


def ir(arguments, faults):
    levels = [drops(path) for path in arguments.reports]
    nets = sorted(set().union(*(found for _, found in levels)))
    for net in nets:
        parts = []
        for name, found in levels:
            if net not in found:
                raise ValueError("%s has no drop for %s" % (name, net))
            parts.append("%s %.3f%%" % (name, found[net]))
        total = sum(found[net] for _, found in levels)
        faults.check(total <= IR_LIMIT_PCT, "%s drop %.3f%% (%s), at most %.1f%%" % (
            net, total, " + ".join(parts), IR_LIMIT_PCT))


def eco(arguments, faults):
    with open(arguments.frozen) as handle:
        frozen = json.load(handle)
    with open(arguments.eco) as handle:
        change = json.load(handle)
    cells = frozen.get("figures", {}).get("placed_cells")
    figures = change.get("checks", {}).get("frozen", {}).get("figures", {})
    counts = {}
    for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved"):
        if name not in figures:
            raise ValueError("%s has no frozen figure %s" % (arguments.eco, name))
        entry = figures[name]
        counts[name] = int(entry["value"] if isinstance(entry, dict) else entry)
    if not cells:
        raise ValueError("%s has no placed_cells" % arguments.frozen)
    changed = sum(counts.values())
    print("      %d added, %d removed, %d resized, %d moved, of %d placed cells" % (
        counts["cells_added"], counts["cells_removed"], counts["cells_resized"], counts["cells_moved"], cells))
    faults.check(changed < ECO_LIMIT * cells, "changed instances %d, %.2f%% of the partition, under %.0f%%" % (
        changed, 100.0 * changed / cells, 100 * ECO_LIMIT))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("channels", "keepout", "pins"):
        command = commands.add_parser(name)
        command.add_argument("top", help="the top's DEF")
        command.add_argument("lefs", nargs="*")
        command.add_argument("--partition-name", default="l0c_quad")
    command = commands.add_parser("layers", help="the partition's abstract")
    command.add_argument("lefs", nargs="+")
    command.add_argument("--partition-name", default="l0c_quad")
    command = commands.add_parser("ir", help="sign-off reports of every level")
    command.add_argument("reports", nargs="+")
    command = commands.add_parser("eco", help="sign-off reports of the frozen partition and of its ECO")
    command.add_argument("frozen")
    command.add_argument("eco")
    arguments = parser.parse_args()

    faults = check_floorplan.Faults()
    try:
        globals()[arguments.command](arguments, faults)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        faults.check(False, "inputs read and parsed (%s: %s)" % (type(error).__name__, error))
    print("%d faults" % faults.count)
    sys.exit(1 if faults.count else 0)


if __name__ == "__main__":
    main()
