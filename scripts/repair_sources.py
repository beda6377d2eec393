#!/usr/bin/env python3
"""Cells that the layout added to each level, by the step that added them and the kind of net they serve."""

import argparse
import os
import re
import sys
from collections import Counter

from cell_kinds import REPEATER, Layout, by_master, copies_in_core, master_pins
from layout_read import Def, Lef

STEPS = [
    ("floorplan", "Floorplan setup repair"),
    ("tie", "Tie insertion"),
    ("port", "Port buffering"),
    ("scan", "Scan lockups and port buffers"),
    ("placement", "Timing-driven placement repair"),
    ("fanout", "Design repair, fanout"),
    ("slew", "Design repair, slew"),
    ("capacitance", "Design repair, capacitance"),
    ("wire", "Design repair, wire length"),
    ("tree", "Clock tree"),
    ("setup", "Setup repair after the tree"),
    ("remap", "Logic remapped by setup repair"),
    ("hold", "Hold repair after the tree"),
    ("route_design", "Global-route design repair"),
    ("route_setup", "Global-route setup repair"),
    ("route_hold", "Global-route hold repair"),
    ("antenna", "Antenna repair"),
]

# step, stages in which the cell first appears, its name, the family of its master
STEP_RULES = [
    ("scan", r"", r"scan_(in|out)_buffer_\d+$", "repeater"),
    ("scan", r"", r"scan_lockup_\d+$", "latch"),
    ("scan", r"", r"scan_lockup_\d+_tie$", "tie"),
    ("tie", r"2_", r"", "tie"),
    ("floorplan", r"2_", r"rebuffer\d+$", "repeater"),
    ("port", r"3_3_", r"(input|output)\d+$", "repeater"),
    ("placement", r"3_3_", r"rebuffer\d+$", "repeater"),
    ("fanout", r"3_4_", r"fanout\d+$", "repeater"),
    ("slew", r"3_4_", r"load_slew\d+$", "repeater"),
    ("capacitance", r"3_4_", r"max_cap\d+$", "repeater"),
    ("wire", r"3_4_", r"wire\d+$", "repeater"),
    ("tree", r"4_1_", r"clkbuf_|sram_clock\d+$|reg_clk_delay\d*$", "repeater"),
    ("setup", r"4_1_", r"(rebuffer|fanout|load_slew|max_cap|wire|split)\d+$", "repeater"),
    ("remap", r"4_1_|5_1_", r"remap\d+$", "logic|repeater"),
    ("hold", r"4_1_", r"hold\d+$", "repeater"),
    ("route_design", r"5_1_", r"(fanout|load_slew|max_cap|wire)\d+$", "repeater"),
    ("route_setup", r"5_1_", r"(rebuffer|split)\d+$", "repeater"),
    ("route_hold", r"5_1_", r"hold\d+$", "repeater"),
    ("antenna", r"5_1_|5_2_", r"ANTENNA_", "diode"),
]

# kinds of net in the order in which they are tried, with their column headings
KINDS = [
    ("clock", "clock"),
    ("scan_enable", "scan_en"),
    ("reset", "reset"),
    ("tdc", "tdc"),
    ("drain", "drain"),
    ("close", "close"),
    ("mark", "mark"),
    ("register", "csr"),
    ("sram_in", "sram_in"),
    ("sram_out", "sram_out"),
    ("chain", "chain"),
    ("port", "port"),
    ("logic", "logic"),
]

CLOCK_PORTS = {"clk", "reg_clk"}
RESET_PORTS = {"rst_n", "reg_rst_n"}
ASYNC_PINS = {"RESET_B", "SET_B"}
INTERFACES = [("tdc", "tdc_"), ("drain", "drain_"), ("close", "close_"), ("mark", "mark_"), ("register", "csr_")]


class Stage(Layout):
    """A stage's DEF, in which cells may still be unplaced."""

    def component(self, text):
        match = re.match(r"\s*- (\S+) (\S+)", text)
        if not match:
            raise ValueError("%s: component not understood: %s" % (self.path, text.strip()[:120]))
        name = match.group(1).replace("\\", "")
        if name in self.components:
            raise ValueError("%s: component %s listed twice" % (self.path, name))
        self.components[name] = match.group(2)


def signal(name):
    return re.sub(r"\[\d+\]$", "", name)


class Level:
    """The routed layout of one level, the stage at which each added cell appeared, and the
    driver and loads of every net."""

    def __init__(self, name, paths, lef, levels):
        self.name = name
        self.lef = lef
        self.levels = levels
        self.stage_names = [os.path.basename(path)[:-len(".def")] for path in paths]
        if self.stage_names != sorted(self.stage_names) or len(set(self.stage_names)) != len(paths):
            raise ValueError("%s: stages not in flow order: %s" % (name, " ".join(self.stage_names)))
        stages = [Stage(path) for path in paths[:-1]]
        self.layout = Layout(paths[-1])
        self.components = self.layout.components
        self.ports = {port.replace("\\", ""): way for port, way in Def(paths[-1]).directions.items()}

        # cells of synthesis, and added cells with the stage from which they stayed
        self.synthesized, self.added = 0, {}
        for instance, master in self.components.items():
            if by_master(lef, master, levels) in ("fill", "tap", "sram", "partition"):
                continue
            if instance in stages[0].components:
                self.synthesized += 1
                continue
            first = len(stages)
            while first > 0 and instance in stages[first - 1].components:
                first -= 1
            families = {self.family(stage.components[instance]) for stage in stages[first:]}
            families.add(self.family(master))
            if len(families) > 1:
                raise ValueError("%s: %s is a %s from stage %s on, a name that two steps used"
                                 % (name, instance, " and a ".join(sorted(families)), self.stage_names[first]))
            self.added[instance] = self.stage_names[first]

        # driver and loads of every net, diodes left out
        self.pin_net, self.drivers, self.loads = {}, {}, {}
        for net, connections in self.layout.nets.items():
            for end in connections:
                self.pin_net[end] = net
            self.drivers[net] = [end for end in connections if self.direction(end) in ("OUTPUT", "INOUT")]
            self.loads[net] = [end for end in connections
                               if self.direction(end) in ("INPUT", "INOUT") and not self.is_diode(end)]
            if len(self.drivers[net]) > 1:
                raise ValueError("%s: net %s has %d drivers" % (name, net, len(self.drivers[net])))
        self.up, self.down = {}, {}

    def family(self, master):
        kind = by_master(self.lef, master, self.levels)
        if kind is not None:
            return kind
        if REPEATER.match(master):
            return "repeater"
        pins = master_pins(self.lef, master)
        if pins & {"GATE", "GATE_N"} and "CLK" not in pins:
            return "latch"
        return "logic"

    def direction(self, end):
        owner, pin = end
        if owner == "PIN":
            if pin not in self.ports:
                raise ValueError("%s: port %s has no direction" % (self.name, pin))
            # an input port drives its net, an output port loads it
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports[pin], self.ports[pin])
        master = self.components[owner]
        direction = self.lef.directions.get(master, {}).get(pin)
        if direction is None:
            raise ValueError("%s: pin %s of %s (%s) has no direction" % (self.name, pin, owner, master))
        return direction

    def master_kind(self, end):
        return None if end is None or end[0] == "PIN" else by_master(self.lef, self.components[end[0]], self.levels)

    def is_diode(self, end):
        return self.master_kind(end) == "diode"

    def is_sram(self, end):
        return self.master_kind(end) == "sram"

    def is_repeater(self, end):
        return end[0] != "PIN" and REPEATER.match(self.components[end[0]]) is not None

    def net_of(self, instance, direction):
        master = self.components[instance]
        nets = [self.pin_net[instance, pin] for pin, way in self.lef.directions[master].items()
                if way == direction and (instance, pin) in self.pin_net]
        if len(nets) != 1:
            raise ValueError("%s: %s (%s) has %d %s nets" % (self.name, instance, master, len(nets), direction.lower()))
        return nets[0]

    def trace_up(self, net):
        """The real driver of a net through repeaters, and the net that it drives."""
        if net not in self.up:
            seen, current = set(), net
            while True:
                if current in seen:
                    raise ValueError("%s: repeaters in a loop at net %s" % (self.name, current))
                seen.add(current)
                if not self.drivers[current]:
                    raise ValueError("%s: net %s has no driver" % (self.name, current))
                driver = self.drivers[current][0]
                if not self.is_repeater(driver):
                    break
                current = self.net_of(driver[0], "INPUT")
            self.up[net] = (driver, current)
        return self.up[net]

    def trace_down(self, net):
        """The real loads of a net through repeaters."""
        if net not in self.down:
            self.down[net] = None
            found = set()
            for end in self.loads[net]:
                if not self.is_repeater(end):
                    found.add(end)
                    continue
                below = self.trace_down(self.net_of(end[0], "OUTPUT"))
                if below is None:
                    raise ValueError("%s: repeaters in a loop at net %s" % (self.name, net))
                found |= below
            self.down[net] = frozenset(found)
        return self.down[net]

    def ends(self, instance):
        """The real driver and loads of the net that an added cell serves. A diode serves the net
        that it sits on, a repeater the nets on both sides, any other cell the net that it drives."""
        if self.is_diode((instance, None)):
            driver, root = self.trace_up(self.net_of(instance, "INPUT"))
            return driver, self.trace_down(root)
        net = self.net_of(instance, "OUTPUT")
        if self.is_repeater((instance, None)):
            return self.trace_up(self.net_of(instance, "INPUT"))[0], self.trace_down(net)
        return self.drivers[net][0], self.trace_down(net)

    def name_of(self, end):
        """The signal name of a port or of a partition's pin, else an empty string."""
        if end[0] == "PIN" or self.master_kind(end) == "partition":
            return signal(end[1])
        return ""

    def kinds(self, driver, loads):
        """Every kind of net that fits, in the order of KINDS."""
        found = []
        names = {self.name_of(end) for end in loads} | {self.name_of(driver)}
        names.discard("")
        from_port = driver[1] if driver[0] == "PIN" else None
        pins = set() if driver[0] == "PIN" else master_pins(self.lef, self.components[driver[0]])

        if from_port in CLOCK_PORTS or driver[1] == "GCLK":
            found.append("clock")
        if from_port == "scan_en":
            found.append("scan_enable")
        plain_register = "CLK" in pins and "SCE" not in pins and self.master_kind(driver) != "partition"
        if from_port in RESET_PORTS or plain_register or any(pin in ASYNC_PINS for _, pin in loads):
            found.append("reset")
        for kind, prefix in INTERFACES:
            if any(name.startswith(prefix) for name in names):
                found.append(kind)
        if any(self.is_sram(end) for end in loads):
            found.append("sram_in")
        if self.is_sram(driver):
            found.append("sram_out")
        chain_loads = all(pin == "SCD" or self.name_of((owner, pin)) in ("scan_in", "scan_out")
                          or owner.startswith("scan_lockup_") for owner, pin in loads)
        if self.name_of(driver) in ("scan_in", "scan_out") or (loads and chain_loads):
            found.append("chain")
        if names:
            found.append("port")
        found.append("logic")
        return found


def step_of(level, instance):
    stage = level.added[instance]
    family = level.family(level.components[instance])
    steps = [step for step, stages, name, want in STEP_RULES
             if re.match(stages, stage) and re.match(name, instance) and re.fullmatch(want, family)]
    if len(steps) != 1:
        raise ValueError("%s: %s (%s, %s, first in %s) %s" % (
            level.name, instance, level.components[instance], family, stage,
            "fits no step" if not steps else "fits the steps " + ", ".join(steps)))
    return steps[0]


def classify(level):
    """Step and kind of every added cell, and the cells that a second kind fits besides port and logic."""
    cells, overlaps = {}, Counter()
    for instance in level.added:
        step = step_of(level, instance)
        driver, loads = level.ends(instance)
        kinds = level.kinds(driver, loads)
        cells[instance] = (step, kinds[0], loads)
        specific = [kind for kind in kinds if kind not in ("port", "logic")]
        if len(specific) > 1:
            overlaps[specific[0], specific[1]] += 1
        if (step == "tree") != (kinds[0] == "clock"):
            raise ValueError("%s: %s of step %s serves a net of kind %s" % (level.name, instance, step, kinds[0]))
    return cells, overlaps


def print_table(title, tables, weights):
    def total(step, kind):
        return sum(table[step, kind] * weight for table, weight in zip(tables, weights))

    columns = [(key, heading) for key, heading in KINDS if any(total(step, key) for step, _ in STEPS)]
    width = max(len(label) for _, label in STEPS) + 2
    print(title)
    print("%-*s" % (width, "step") + "".join("%9s" % heading for _, heading in columns) + "%9s" % "total")
    rows = [(label, [total(step, key) for key, _ in columns]) for step, label in STEPS]
    rows = [row for row in rows if sum(row[1])]
    rows.append(("added by the layout", [sum(values) for values in zip(*(line for _, line in rows))]))
    for label, line in rows:
        print("%-*s" % (width, label) + "".join("%9s" % format(value, ",") for value in line + [sum(line)]))
    print()


def step_name(cells, instance):
    return cells[instance][0] if instance in cells else "synthesis"


def chains(level, cells, kind, prefix):
    """Pins of one interface, its nets with repeaters, the most repeaters in series between the
    driver and a pin of the interface, and those repeaters by master and by step. Where the
    interface drives the net every repeater of the net counts, else those on the way to one of
    its pins."""
    pins = sum(1 for connections in level.layout.nets.values() for end in connections
               if level.name_of(end).startswith(prefix))
    roots = {level.trace_up(level.net_of(instance, "INPUT"))[1] for instance, (_, found, _) in cells.items()
             if found == kind and level.is_repeater((instance, None))}

    def walk(net, everything):
        counted, longest = [], -1
        for end in level.loads[net]:
            if level.is_repeater(end):
                below, depth = walk(level.net_of(end[0], "OUTPUT"), everything)
                if everything or depth >= 0:
                    counted += [end[0]] + below
                    longest = max(longest, depth + 1)
            elif everything or level.name_of(end).startswith(prefix):
                longest = max(longest, 0)
        return counted, longest

    masters, steps, longest = Counter(), Counter(), 0
    for root in roots:
        counted, depth = walk(root, level.name_of(level.drivers[root][0]).startswith(prefix))
        longest = max(longest, depth)
        masters.update(level.components[instance] for instance in counted)
        steps.update(step_name(cells, instance) for instance in counted)
    return pins, len(roots), longest, masters, steps


def port_repeaters(level, cells):
    """Repeaters of each TDC port by step, from the port through repeaters alone."""
    result = {}
    for port, direction in level.ports.items():
        if not port.startswith("tdc_"):
            continue
        if ("PIN", port) not in level.pin_net:
            raise ValueError("%s: port %s is on no net" % (level.name, port))
        found, nets = Counter(), [level.pin_net["PIN", port]]
        while nets:
            net = nets.pop()
            ends = level.loads[net] if direction == "INPUT" else level.drivers[net]
            for owner, _ in ends:
                if level.is_repeater((owner, None)):
                    found[step_name(cells, owner)] += 1
                    nets.append(level.net_of(owner, "OUTPUT" if direction == "INPUT" else "INPUT"))
        result[port] = found
    return result


def tie_loads(level, cells):
    """Tie cells that hold pins of one SRAM alone, by SRAM, and the pins of the other tie cells."""
    by_sram, other, others = {}, Counter(), 0
    for instance, (_, _, loads) in cells.items():
        if level.master_kind((instance, None)) != "tie":
            continue
        srams = {owner for owner, _ in loads if level.is_sram((owner, None))}
        if len(srams) == 1 and all(owner in srams for owner, _ in loads):
            entry = by_sram.setdefault(srams.pop(), [0, Counter()])
            entry[0] += 1
            entry[1].update(signal(pin) for _, pin in loads)
            continue
        others += 1
        for owner, pin in loads:
            kind = level.master_kind((owner, pin))
            if kind in ("sram", "partition") or owner == "PIN":
                other["%s %s" % (kind or "port", signal(pin))] += 1
            elif "CLK" in master_pins(level.lef, level.components[owner]):
                other["register " + pin] += 1
            else:
                other["%s %s" % (level.family(level.components[owner]), pin)] += 1
    return by_sram, others, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar="NAME DEF",
                        help="a level's name and the DEFs of its stages in flow order, named by stage, "
                             "synthesis first and the routed layout last")
    parser.add_argument("--placed", nargs=2, action="append", default=[], metavar=("NAME", "CELLS"),
                        help="the placed cells that a level must add up to")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every master, the partitions' included")
    arguments = parser.parse_args()

    try:
        lef = Lef(arguments.lef)
        names = [entry[0] for entry in arguments.level]
        levels, results = {}, {}
        for entry in arguments.level:
            if len(entry) < 3:
                raise ValueError("level %s needs the DEF of synthesis and at least one stage" % entry[0])
            levels[entry[0]] = Level(entry[0], entry[1:], lef, names)
            results[entry[0]] = classify(levels[entry[0]])
        copies = copies_in_core({name: levels[name].layout for name in names}) if len(names) > 1 else {names[0]: 1}
        interfaces, ports, ties = [], [], []
        for name in names:
            cells = results[name][0]
            for kind, prefix in INTERFACES:
                interfaces.append((name, kind) + chains(levels[name], cells, kind, prefix))
            ports.append((name, port_repeaters(levels[name], cells)))
            ties.append((name,) + tie_loads(levels[name], cells))
    except (OSError, ValueError, KeyError) as error:
        print("FAIL  %s" % error)
        return 1

    # step by kind of net
    tables = {name: Counter((step, kind) for step, kind, _ in results[name][0].values()) for name in names}
    for name in names:
        print_table(name, [tables[name]], [1])
    if len(names) > 1:
        print_table("core (%s)" % " + ".join("%d x %s" % (copies[name], name) if copies[name] > 1 else name
                                             for name in names),
                    [tables[name] for name in names], [copies[name] for name in names])
    for name in names:
        overlaps = results[name][1]
        if overlaps:
            print("%s: %d cells fit two kinds (%s)" % (name, sum(overlaps.values()), ", ".join(
                "%s before %s %d" % (first, second, count) for (first, second), count in overlaps.most_common())))

    # repeaters on the interfaces
    print()
    for name, kind, pins, nets, longest, masters, steps in interfaces:
        if pins:
            print("%s %s: %s pins, %d nets with %d repeaters, at most %d in series to a pin%s" % (
                name, kind, format(pins, ","), nets, sum(masters.values()), longest, "".join(
                    "; " + ", ".join("%s %d" % item for item in sorted(group.items()))
                    for group in (Counter({master.replace("sg13g2_", ""): count for master, count in masters.items()}),
                                  steps) if group)))
    print()
    for name, found in ports:
        if found:
            print("%s: %d TDC ports" % (name, len(found)))
            for shape, count in Counter(tuple(sorted(steps.items())) for steps in found.values()).most_common():
                print("  %5d with %s" % (count, ", ".join("%s %d" % item for item in shape) or "no repeater"))

    # tie cells by the pins they hold
    print()
    for name, by_sram, others, other in ties:
        for sram, (count, pins) in sorted(by_sram.items()):
            print("%s: %d tie cells hold %d pins of %s (%s)" % (
                name, count, sum(pins.values()), sram, ", ".join("%s %d" % item for item in sorted(pins.items()))))
        print("%s: %d tie cells hold %s other pins (%s)" % (
            name, others, format(sum(other.values()), ","), ", ".join("%s %d" % item for item in sorted(other.items()))))

    # totals against the layout and the expected counts
    print()
    failed = False
    expected = dict(arguments.placed)
    for name in names:
        level = levels[name]
        added = sum(tables[name].values())
        cells = sum(1 for master in level.components.values()
                    if by_master(lef, master, names) not in ("fill", "tap", "sram", "partition"))
        print("%s: %s cells of synthesis and %s added by the layout, %s placed cells%s" % (
            name, format(level.synthesized, ","), format(added, ","), format(level.synthesized + added, ","),
            " against %s" % format(int(expected[name]), ",") if name in expected else ""))
        if level.synthesized + added != cells:
            print("FAIL  %s: the table adds up to %d placed cells, the layout has %d" % (name, level.synthesized + added, cells))
            failed = True
        if name in expected and cells != int(expected[name]):
            print("FAIL  %s: %d placed cells, %s expected" % (name, cells, expected[name]))
            failed = True
    for name in sorted(set(expected) - set(names)):
        print("FAIL  no level %s to compare with %s placed cells" % (name, expected[name]))
        failed = True
    if len(names) > 1:
        core = sum((levels[name].synthesized + sum(tables[name].values())) * copies[name] for name in names)
        print("core: %s placed cells" % format(core, ","))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
