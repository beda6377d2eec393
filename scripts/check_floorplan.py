#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level."""

import os
import re
import sys

USAGE = """usage: check_floorplan.py quad CONFIG DEF LEF...
       check_floorplan.py top CONFIG DEF PARTITION_DEF LEF...
CONFIG is the level's config.mk; the LEF files give cell sizes and the partition's pins."""

ROTATED = {"W", "S", "E", "FW", "FE", "FN"}
ROW_HEIGHT = 3.78
# fill, decap and tap cells, which utilization leaves out
SPACER_CLASSES = ("CORE SPACER", "CORE WELLTAP")


class Faults:
    def __init__(self):
        self.count = 0

    def check(self, condition, text):
        print("%s  %s" % ("ok  " if condition else "FAIL", text))
        if not condition:
            self.count += 1
        return condition


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lefs(paths):
    """Sizes of every macro, the pin shapes of blocks, and the spacer cells."""
    sizes, pins, spacers = {}, {}, set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            head = re.split(r"^\s*PIN\s", body, maxsplit=1, flags=re.M)[0]
            kind = re.search(r"^\s*CLASS ([^;]*?)\s*;", head, re.M)
            if kind and " ".join(kind.group(1).split()) in SPACER_CLASSES:
                spacers.add(name)
            shapes = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                rect = re.search(r"LAYER (\S+) ;\s+RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                                 pin.group(2))
                if rect:
                    shapes[pin.group(1)] = (rect.group(1),) + tuple(float(v) for v in rect.groups()[1:])
            pins[name] = shapes
    return sizes, pins, spacers


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = [(int(m.group(1)) / self.units, int(m.group(2)) / self.units,
                      int(m.group(3)), int(m.group(4)) / self.units)
                     for m in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)",
                                          text, re.M)]
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)((?:(?!;).)*?)\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                                 self.section(text, "COMPONENTS"), re.M | re.S):
            self.components[match.group(1)] = (match.group(2), int(match.group(5)) / self.units,
                                               int(match.group(6)) / self.units, match.group(7))
        self.pins = {}
        for block in self.section(text, "PINS").split(";"):
            name = re.search(r"- (\S+) \+ NET", block)
            if not name:
                continue
            shapes = []
            for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
                shapes.append(port.group(1))
            where = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
            use = re.search(r"\+ USE (\S+)", block)
            self.pins[name.group(1)] = (shapes, (int(where.group(1)) / self.units,
                                                 int(where.group(2)) / self.units) if where else None,
                                        use.group(1) if use else "SIGNAL")
        self.placement_blockages, self.layer_blockages = [], []
        for match in re.finditer(r"- (PLACEMENT|LAYER (\S+))[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 self.section(text, "BLOCKAGES")):
            box = tuple(int(v) / self.units for v in match.groups()[2:])
            if match.group(1) == "PLACEMENT":
                if "+ SOFT" not in match.group(0):
                    self.placement_blockages.append(box)
            else:
                self.layer_blockages.append((match.group(2), box))
        # net by pin, and pins by net
        self.nets = {}
        self.net_of = {}
        for match in re.finditer(r"^\s*- (\S+)(.*?);", self.section(text, "NETS"), re.M | re.S):
            # the wiring of a routed net follows its pins, after the first '+'
            members = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split(" + ")[0])
            self.nets[match.group(1)] = members
            for member in members:
                self.net_of[member] = match.group(1)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""


def side(pin, die):
    x, y = pin
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def cell_area(design, sizes, spacers, skip=lambda master: False):
    area, missing = 0.0, set()
    for master, *_ in design.components.values():
        if skip(master) or master in spacers:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    return area, missing


def bus_bit(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def check_pins(design, faults, south_pattern, north_patterns, west_patterns=()):
    sides = {}
    for name, (_, where, use) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if where is None:
            faults.check(False, "pin %s is placed" % name)
            continue
        sides[name] = side(where, design.die)
    for name, found in sorted(sides.items()):
        if re.match(south_pattern, name):
            wanted = "south"
        elif any(re.match(pattern, name) for pattern in north_patterns):
            wanted = "north"
        elif any(re.match(pattern, name) for pattern in west_patterns):
            wanted = "west"
        else:
            faults.check(False, "pin %s has a planned edge" % name)
            continue
        if found != wanted:
            faults.check(False, "pin %s on the %s edge, planned %s" % (name, found, wanted))
    faults.check(all(name in sides for name in design.pins if design.pins[name][2] not in ("POWER", "GROUND")),
                 "every signal pin is placed (%d)" % len(sides))
    return sides


def tdc_board_order(design, faults, boards, per_board):
    spans = {}
    for name, (_, where, _) in design.pins.items():
        base, bit = bus_bit(name)
        if base == "tdc_data":
            board = bit // 32
        elif base in ("tdc_valid", "tdc_ready"):
            board = bit
        else:
            continue
        spans.setdefault(board, []).append(where[0])
    ordered = all(max(spans[b]) < min(spans[b + 1]) for b in range(boards - 1)
                  if b in spans and b + 1 in spans)
    faults.check(len(spans) == boards and all(len(v) == per_board for v in spans.values()) and ordered,
                 "TDC pins of %d boards in board order west to east" % boards)


def scan_chains(design, faults, partition=None):
    """Follow scan_in[k] to scan_out[k] through scan flops, lockup latches, buffers and partitions."""
    chains = sorted(bus_bit(name)[1] for name in design.pins if bus_bit(name)[0] == "scan_in")
    scan_flops = {name for name, (master, *_) in design.components.items()
                  if re.match(r"sg13g2_sdf", master)}
    seen = set()

    def next_link(net, index):
        # repair buffers, hold delay cells and inverter pairs may stand between two links of a chain
        nets = [net]
        for _ in range(32):
            buffered = []
            for current in nets:
                members = design.nets.get(current, [])
                if ("PIN", "scan_out[%d]" % index) in members:
                    return "end", None
                for component, pin in members:
                    master = design.components.get(component, ("",))[0]
                    if pin == "SCD" and component in scan_flops and component not in seen:
                        return component, design.net_of.get((component, "Q"))
                    if pin == "D" and master.startswith("sg13g2_dll"):
                        return "latch", design.net_of.get((component, "Q"))
                    if master == partition and pin == "scan_in[%d]" % index:
                        return "partition", design.net_of.get((component, "scan_out[%d]" % index))
                    if pin == "A" and REPEATER.match(master):
                        buffered.append(design.net_of.get((component, "X")) or
                                        design.net_of.get((component, "Y")))
            nets = buffered
        return None, None

    for index in chains:
        net = design.net_of.get(("PIN", "scan_in[%d]" % index))
        flops, partitions, ended = 0, 0, False
        steps = 0
        while net is not None and steps < 1000000:
            steps += 1
            link, net = next_link(net, index)
            if link == "end":
                ended = True
            elif link == "partition":
                partitions += 1
            elif link not in (None, "latch"):
                seen.add(link)
                flops += 1
        text = "scan chain %d runs from scan_in to scan_out through %d flops" % (index, flops)
        if partition:
            text += " and %d partitions" % partitions
        faults.check(ended and flops > 0, text)
    faults.check(len(chains) == 8, "eight scan chains (%d)" % len(chains))
    faults.check(seen == scan_flops, "every scan flop is on a chain (%d of %d)" % (len(seen), len(scan_flops)))
    kept = reset_flops(design, partition) | synchronizers(design)
    plain = {name for name, (master, *_) in design.components.items() if re.match(r"sg13g2_df", master)}
    faults.check(plain <= kept, "no flop without scan outside the reset path (%d)" % len(plain - kept))
    faults.check(not kept & seen, "reset path and synchronizers off the chains (%d flops, %d on a chain)" %
                 (len(kept), len(kept & seen)))


FLOP = re.compile(r"sg13g2_s?df")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_")
OUTPUT_PINS = ("Q", "X", "Y")


def pins_past_repeaters(design, net):
    """The input pins on a net and on the nets behind its buffers and inverters, as (component, pin, master)."""
    found, nets, seen = [], [net], set()
    while nets:
        current = nets.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for component, pin in design.nets.get(current, []):
            master = design.components.get(component, ("",))[0]
            if pin in OUTPUT_PINS:
                continue
            if pin == "A" and REPEATER.match(master):
                nets.append(design.net_of.get((component, "X")) or design.net_of.get((component, "Y")))
            else:
                found.append((component, pin, master))
    return found


def source_past_repeaters(design, net):
    """The component that drives a net through buffers and inverters, or PIN for a port."""
    for _ in range(8):
        driver = None
        for component, pin in design.nets.get(net, []):
            if component == "PIN":
                return component
            if pin in OUTPUT_PINS:
                driver = component
        if driver is None or not REPEATER.match(design.components[driver][0]):
            return driver
        net = design.net_of.get((driver, "A"))
    return None


def reset_flops(design, partition=None):
    """Flops whose output reaches a clear or a partition's rst_n through repeaters, and the flops behind them on D."""
    def clears(name):
        return any((pin == "RESET_B" and FLOP.match(master)) or (pin == "rst_n" and master == partition)
                   for _, pin, master in pins_past_repeaters(design, design.net_of.get((name, "Q"))))

    queue = [name for name, (master, *_) in design.components.items() if FLOP.match(master) and clears(name)]
    found = set()
    while queue:
        name = queue.pop()
        if name in found:
            continue
        found.add(name)
        source = source_past_repeaters(design, design.net_of.get((name, "D")))
        if source not in (None, "PIN") and FLOP.match(design.components[source][0]):
            queue.append(source)
    return found


def synchronizers(design):
    """Flops that sample a port through repeaters and whose only load is another flop's D, with the flops behind."""
    found = set()
    for name, (master, *_) in design.components.items():
        if not FLOP.match(master) or source_past_repeaters(design, design.net_of.get((name, "D"))) != "PIN":
            continue
        chain = [name]
        while True:
            following = [(component, pin, load) for component, pin, load
                         in pins_past_repeaters(design, design.net_of.get((chain[-1], "Q")))
                         if pin != "SCD" and not (component == "PIN" and pin.startswith("scan_out"))]
            if len(following) != 1 or following[0][1] != "D" or not FLOP.match(following[0][2]):
                break
            chain.append(following[0][0])
        if len(chain) > 1:
            found.update(chain)
    return found


def check_macros(design, sizes, faults):
    for name, (master, x, y, orient) in sorted(design.components.items()):
        if master.startswith("sg13g2_") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        inside = (x >= design.die[0] and y >= design.die[1] and
                  x + width <= design.die[2] + 1e-6 and y + height <= design.die[3] + 1e-6)
        on_grid = round(x * 1000) % 5 == 0 and round(y * 1000) % 5 == 0
        faults.check(inside and on_grid and orient not in ROTATED,
                     "%s inside the die, on the 5 nm grid, not rotated (%s)" % (name, orient))


def check_quad(settings, design, sizes, spacers, faults):
    check_macros(design, sizes, faults)
    srams = sorted(((y, name, orient, x) for name, (master, x, y, orient) in design.components.items()
                    if master.startswith("RM_IHPSG13_2P")))
    faults.check(len(srams) == 4, "four page SRAMs (%d)" % len(srams))
    if len(srams) == 4:
        master = design.components[srams[0][1]][0]
        width, height = sizes[master]
        wanted = ["FS", "N", "FS", "N"]
        for board, (y, name, orient, x) in enumerate(srams):
            faults.check(orient == wanted[board],
                         "S%d %s is %s, planned %s" % (board, name, orient, wanted[board]))
            west, east = x - design.die[0], design.die[2] - (x + width)
            minimum = 24.0
            faults.check(min(west, east) >= minimum,
                         "S%d corridors %.1f and %.1f um, at least %.0f" % (board, west, east, minimum))
        gap = srams[2][0] - (srams[1][0] + height)
        faults.check(0 <= gap < ROW_HEIGHT, "S1 and S2 back to back (gap %.2f um)" % gap)

    sides = check_pins(design, faults, r"tdc_", [r"drain_", r"mark_", r"close_", r"csr_", r"clk$", r"rst_n$",
                                                  r"scan_", r"test_mode$"])
    reach = float(settings["L0C_DRAIN_REACH"])
    drains = [design.pins[name][1][0] - design.die[0] for name in sides if name.startswith("drain_")]
    faults.check(drains and max(drains) <= reach, "drain_ pins within %.0f um of the west edge (%.1f)" %
                 (reach, max(drains) if drains else float("nan")))
    tdc_board_order(design, faults, 4, 34)

    supply_layers = {layer for name, (shapes, _, use) in design.pins.items() if use in ("POWER", "GROUND")
                     for layer in shapes}
    faults.check(supply_layers == {"TopMetal1"}, "supply pins on TopMetal1 only (%s)" %
                 ", ".join(sorted(supply_layers)))

    area, missing = cell_area(design, sizes, spacers, lambda master: master.startswith("RM_"))
    faults.check(not missing, "every cell has a size (%s)" % ", ".join(sorted(missing)))
    core = (design.die[2] - design.die[0]) * (design.die[3] - design.die[1])
    macros = sum(sizes[design.components[s[1]][0]][0] * sizes[design.components[s[1]][0]][1] for s in srams)
    fill = area / (core - macros)
    limit = float(settings["PLACE_DENSITY"])
    faults.check(fill <= limit, "cells without fill, decap and taps take %.1f%% of the area beside the SRAMs, "
                 "at most %.0f%%" % (100 * fill, 100 * limit))
    scan_chains(design, faults)
    faults.check(settings.get("MAX_ROUTING_LAYER") == "Metal5" and settings.get("MIN_ROUTING_LAYER") == "Metal2",
                 "signal routing on Metal2 to Metal5")


def check_top(settings, design, partition_design, sizes, spacers, partition_pins, faults):
    check_macros(design, sizes, faults)
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    aspect = float(settings["L0C_ASPECT"])
    faults.check(abs(width - aspect * height) < 1.0, "outline %.2f x %.2f um is %g:1" % (width, height, aspect))

    # keep-out: north-east square of a quarter of the height
    side_length = height / 4
    keepout = (design.die[2] - side_length, design.die[3] - side_length, design.die[2], design.die[3])

    def covers(box, slack=4.0):
        return (box[0] <= keepout[0] + slack and box[1] <= keepout[1] + slack and
                box[2] >= keepout[2] - slack and box[3] >= keepout[3] - slack)

    faults.check(any(covers(box) for box in design.placement_blockages),
                 "hard placement blockage over the %.1f um keep-out" % side_length)
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
        faults.check(any(name == layer and covers(box) for name, box in design.layer_blockages),
                     "%s routing blockage over the keep-out" % layer)
    inside = [name for name, (master, x, y, _) in design.components.items()
              if master in sizes and x + sizes[master][0] > keepout[0] + 0.01 and
              y + sizes[master][1] > keepout[1] + 0.01]
    faults.check(not inside, "no cell in the keep-out (%d)" % len(inside))
    rows = [row for row in design.rows
            if row[1] + ROW_HEIGHT > keepout[1] and row[0] + row[2] * row[3] > keepout[0]]
    faults.check(not rows, "no row in the keep-out (%d)" % len(rows))

    # partitions in a row along the south edge, under the keep-out
    partition = settings["L0C_PARTITION"]
    quads = sorted((x, y, name) for name, (master, x, y, orient) in design.components.items()
                   if master == partition)
    faults.check(len(quads) == 4, "four partitions (%d)" % len(quads))
    if quads:
        quad_width, quad_height = sizes[partition]
        same_row = len({round(y, 2) for _, y, _ in quads}) == 1
        channels = [quads[i + 1][0] - quads[i][0] - quad_width for i in range(len(quads) - 1)]
        faults.check(same_row and all(0 <= c <= 30 for c in channels),
                     "partitions in one row, channels %s um, at most 30" % ", ".join("%.1f" % c for c in channels))
        faults.check(max(y for _, y, _ in quads) + quad_height <= keepout[1],
                     "partitions below the keep-out")
        orients = {design.components[name][3] for _, _, name in quads}
        faults.check(orients == {"N"}, "partitions not rotated or flipped")

    # TDC pins straight below the partition pins they meet, and in board order
    aligned, total = 0, 0
    for name, (_, where, _) in design.pins.items():
        if not name.startswith("tdc_"):
            continue
        total += 1
        for component, pin in follow_buffers(design, ("PIN", name)):
            master, x, y, _ = design.components[component]
            if master == partition and pin in partition_pins.get(partition, {}):
                _, x1, _, x2, _ = partition_pins[partition][pin]
                if abs(x + (x1 + x2) / 2 - where[0]) < 0.01:
                    aligned += 1
                break
    faults.check(total == 544 and aligned == total, "TDC pins below their partition pins (%d of %d)" %
                 (aligned, total))
    tdc_board_order(design, faults, 16, 34)
    sides = check_pins(design, faults, r"tdc_", [r"link_", r"axil_"],
                       [r"burst_", r"tick40$", r"clk$", r"reg_clk$", r"rst_n$", r"reg_rst_n$", r"scan_",
                        r"test_mode$"])
    axil = [design.pins[name][1][0] for name in sides if name.startswith("axil_")]
    link = [design.pins[name][1][0] for name in sides if name.startswith("link_")]
    faults.check(axil and link and max(axil) < min(link), "AXI4-Lite pins at the west end of the north edge")

    # packet-buffer SRAMs side by side near the north edge, pins facing north
    srams = sorted((x, y, name) for name, (master, x, y, orient) in design.components.items()
                   if master.startswith("RM_IHPSG13_1P"))
    faults.check(len(srams) == 2, "two packet-buffer SRAMs (%d)" % len(srams))
    if len(srams) == 2:
        sram_width, sram_height = sizes[design.components[srams[0][2]][0]]
        faults.check(srams[0][1] == srams[1][1] and srams[0][0] + sram_width <= srams[1][0],
                     "packet-buffer SRAMs side by side")
        faults.check(all(design.components[name][3] == "FS" for _, _, name in srams),
                     "packet-buffer SRAMs mirrored so that their pins face north")
        faults.check(design.die[3] - (srams[0][1] + sram_height) < 60 and
                     srams[1][0] + sram_width <= keepout[0],
                     "packet-buffer SRAMs at the north edge, west of the keep-out")

    # utilization as the plan defines it: placed cells of both levels and every SRAM, over the core less the keep-out
    top_area, missing = cell_area(design, sizes, spacers, lambda master: master == partition)
    quad_area, quad_missing = cell_area(partition_design, sizes, spacers)
    faults.check(not missing and not quad_missing, "every cell has a size (%s)" %
                 ", ".join(sorted(missing | quad_missing)))
    used = top_area + len(quads) * quad_area
    core_width = max(x + count * step for x, _, count, step in design.rows) - min(row[0] for row in design.rows)
    core_height = max(row[1] for row in design.rows) + ROW_HEIGHT - min(row[1] for row in design.rows)
    utilization = used / (core_width * core_height - side_length ** 2)
    limit = float(settings["L0C_UTILIZATION"])
    frozen = os.environ.get("L0C_FROZEN_TOP_DEF")
    if frozen:
        # An ECO keeps the outline that was fixed at RTL freeze, so the cells that it adds are
        # judged by that outline, and its utilization is only reported.
        frozen_die = Def(frozen).die
        faults.check(design.die == frozen_die, "outline of the frozen top kept (%s)" % (frozen_die,))
        print("note  utilization %.1f%% of the core less the keep-out, against %.0f%% at RTL freeze" %
              (100 * utilization, 100 * limit))
    else:
        faults.check(utilization <= limit, "utilization %.1f%% of the core less the keep-out, at most %.0f%%" %
                     (100 * utilization, 100 * limit))
    scan_chains(design, faults, partition)
    faults.check(settings.get("MAX_ROUTING_LAYER") == "TopMetal2", "routing up to TopMetal2")


def follow_buffers(design, start, depth=4):
    """Cell pins on the net of start, looking through buffers and inverters either way."""
    found, nets, seen = [], [design.net_of.get(start)], set()
    for _ in range(depth):
        following = []
        for net in nets:
            if net in seen:
                continue
            seen.add(net)
            for component, pin in design.nets.get(net, []):
                if component == "PIN":
                    continue
                master = design.components[component][0]
                if REPEATER.match(master):
                    for other in ("A", "X", "Y"):
                        if other != pin and design.net_of.get((component, other)):
                            following.append(design.net_of[(component, other)])
                else:
                    found.append((component, pin))
        nets = following
    return found


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("quad", "top"):
        sys.exit(USAGE)
    level, config = sys.argv[1], sys.argv[2]
    faults = Faults()
    try:
        settings = read_config(config)
        design = Def(sys.argv[3])
        if level == "quad":
            sizes, _, spacers = read_lefs(sys.argv[4:])
            check_quad(settings, design, sizes, spacers, faults)
        else:
            partition_design = Def(sys.argv[4])
            sizes, pins, spacers = read_lefs(sys.argv[5:])
            check_top(settings, design, partition_design, sizes, spacers, pins, faults)
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        faults.check(False, "inputs read and parsed (%s: %s)" % (type(error).__name__, error))
    print("%d faults" % faults.count)
    sys.exit(1 if faults.count else 0)


if __name__ == "__main__":
    main()
