#!/usr/bin/env python3
"""Placed instances of each level by kind, from the layout, the synthesized netlist and the LEF views."""

import argparse
import re
import sys

from layout_read import Lef

# kinds that count as placed cells, in the order of the table
CELL_KINDS = [
    ("logic", "Logic from synthesis"),
    ("remapped", "Logic remapped by repair"),
    ("plain", "Registers, plain"),
    ("scan", "Registers, scan"),
    ("lockup", "Lockup latches"),
    ("gate", "Clock gates"),
    ("tree", "Clock tree buffers and inverters"),
    ("clock_delay", "Clock delay cells"),
    ("repair", "Repair buffers and inverters"),
    ("hold", "Hold delay cells"),
    ("tdc_port", "Port buffers, TDC ports"),
    ("port", "Port buffers, other ports"),
    ("scan_port", "Scan chain port buffers"),
    ("tie", "Tie cells"),
    ("partition_diode", "Antenna diodes, partition pins"),
    ("repair_diode", "Antenna diodes, repair"),
]

# kinds that are placed but not counted as cells
OTHER_KINDS = [
    ("fill", "Fill and decap cells"),
    ("tap", "Tap and end cells"),
    ("sram", "SRAMs"),
    ("partition", "Partitions"),
]

# names that the flow gives to the instances it adds
PREFIXES = [
    (r"scan_lockup_\d+$", "lockup"),
    (r"clkbuf_", "tree"),
    (r"sram_clock\d+$", "tree"),
    (r"reg_clk_delay\d*$", "clock_delay"),
    (r"(rebuffer|fanout|load_slew|max_cap|wire|split)\d+$", "repair"),
    (r"hold\d+$", "hold"),
    (r"(input|output)\d+$", "port"),
    (r"scan_(in|out)_buffer_\d+$", "scan_port"),
    (r"remap\d+$", "remapped"),
]
DIODE_PREFIXES = [
    (r"block_diode_\d+$", "partition_diode"),
    (r"ANTENNA_", "repair_diode"),
]

REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
# the kinds whose cells must pass one signal on unchanged or inverted
REPEATER_KINDS = {"tree", "clock_delay", "repair", "hold", "port", "scan_port"}
# a port buffer is searched for this many repeaters away from its port
PORT_DEPTH = 4


class Layout:
    """Placed components of a DEF, and the pins and instance pins of every net."""

    def __init__(self, path):
        self.path = path
        self.declared = None
        self.components = {}
        self.nets = {}
        self.instance_nets = {}
        section, statement, net, connecting = None, [], None, False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "COMPONENTS":
                        section, self.declared = "COMPONENTS", int(words[1])
                    elif words[0] == "NETS":
                        section = "NETS"
                    continue
                if words[:2] == ["END", section]:
                    section = None
                    continue
                if section == "COMPONENTS":
                    statement.append(line)
                    if line.rstrip().endswith(";"):
                        self.component(" ".join(statement))
                        statement = []
                    continue

                # nets: only the connections before the first property
                if words[0] == "-":
                    net, connecting = words[1].replace("\\", ""), True
                    self.nets[net] = []
                if connecting:
                    head = line.split(" + ")[0].split(";")[0]
                    for owner, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        owner = owner.replace("\\", "")
                        self.nets[net].append((owner, pin.replace("\\", "")))
                        if owner != "PIN":
                            self.instance_nets.setdefault(owner, []).append(net)
                    connecting = " + " not in line and ";" not in line and not line.lstrip().startswith("+")
        if self.declared is None:
            raise ValueError("%s has no COMPONENTS section" % path)
        if not self.nets:
            raise ValueError("%s has no NETS section" % path)
        if len(self.components) != self.declared:
            raise ValueError("%s declares %d components and lists %d"
                             % (path, self.declared, len(self.components)))

    def component(self, text):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \(", text)
        if not match:
            raise ValueError("%s: component not placed or not understood: %s" % (self.path, text.strip()[:120]))
        name = match.group(1).replace("\\", "")
        if name in self.components:
            raise ValueError("%s: component %s listed twice" % (self.path, name))
        self.components[name] = match.group(2)


def read_netlist(path):
    """Instance names and masters of a flat structural Verilog netlist."""
    instances = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_$][\w$]*)\s*\(", line)
            if match and match.group(1) != "module":
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        raise ValueError("%s holds no instances" % path)
    return instances


def master_pins(lef, master):
    return {pin for pins in lef.pin_layers.get(master, {}).values() for pin, _ in pins}


def by_master(lef, master, levels):
    """The kind that a master alone decides, or None."""
    if master in levels:
        return "partition"
    if master not in lef.classes:
        raise ValueError("no LEF class for %s" % master)
    kind = lef.classes[master]
    if kind.startswith("BLOCK"):
        if not master.startswith("RM_IHPSG13_"):
            raise ValueError("macro %s is neither an SRAM of the kit nor a level" % master)
        return "sram"
    if kind == "CORE SPACER":
        return "fill"
    if kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
        return "tap"
    if kind == "CORE ANTENNACELL":
        return "diode"
    if TIE.match(master):
        return "tie"
    return None


def synthesized_kind(lef, master):
    pins = master_pins(lef, master)
    if "GCLK" in pins:
        return "gate"
    if "CLK" in pins:
        return "scan" if "SCE" in pins else "plain"
    if pins & {"GATE", "GATE_N"}:
        raise ValueError("latch %s in the synthesized netlist has no kind" % master)
    return "logic"


def tdc_port_buffers(layout):
    """Port buffers that reach a tdc_ port through repeaters alone."""
    found = set()
    for net, connections in layout.nets.items():
        if not any(owner == "PIN" and pin.startswith("tdc_") for owner, pin in connections):
            continue
        nets, seen = [net], set()
        for _ in range(PORT_DEPTH):
            following = []
            for current in nets:
                if current in seen:
                    continue
                seen.add(current)
                for owner, _ in layout.nets[current]:
                    if owner == "PIN" or not REPEATER.match(layout.components[owner]):
                        continue
                    if re.match(r"(input|output)\d+$", owner):
                        found.add(owner)
                    following.extend(layout.instance_nets[owner])
            nets = following
    return found


def by_name(name, prefixes):
    for pattern, kind in prefixes:
        if re.match(pattern, name):
            return kind
    return None


def classify(layout, netlist, lef, levels):
    counts = {key: 0 for key, _ in CELL_KINDS + OTHER_KINDS}
    tdc = tdc_port_buffers(layout)
    unknown = []
    for name, master in layout.components.items():
        kind = by_master(lef, master, levels)
        if kind == "diode":
            kind = by_name(name, DIODE_PREFIXES)
        elif kind is None and name in netlist:
            kind = synthesized_kind(lef, master)
        elif kind is None:
            kind = by_name(name, PREFIXES)
            if kind in REPEATER_KINDS and not REPEATER.match(master):
                raise ValueError("%s: %s is a %s, which is no buffer or inverter" % (layout.path, name, master))
            if kind == "lockup" and not master_pins(lef, master) & {"GATE", "GATE_N"}:
                raise ValueError("%s: lockup latch %s is a %s" % (layout.path, name, master))
            if kind == "port" and name in tdc:
                kind = "tdc_port"
        if kind is None:
            unknown.append("%s (%s)" % (name, master))
        else:
            counts[kind] += 1
    if unknown:
        raise ValueError("%s: no kind for %d of the instances, such as %s"
                         % (layout.path, len(unknown), ", ".join(sorted(unknown)[:5])))
    return counts


def copies_in_core(layouts):
    """How often each level is placed in the core, from the instances of the levels in each other."""
    names = list(layouts)
    inside = {(parent, name): sum(1 for master in layouts[parent].components.values() if master == name)
              for parent in names for name in names if parent != name}
    roots = [name for name in names if not any(inside.get((parent, name)) for parent in names)]
    if len(roots) != 1:
        raise ValueError("no single top among %s" % ", ".join(names))

    def copies(name, depth=0):
        if name == roots[0]:
            return 1
        if depth > len(names):
            raise ValueError("the levels instantiate each other")
        return sum(inside[parent, name] * copies(parent, depth + 1) for parent in names if parent != name)

    return {name: copies(name) for name in names}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "NETLIST"),
                        help="a level's name, its placed or routed DEF and its synthesized netlist")
    parser.add_argument("lefs", nargs="+", help="LEF views of every master, the partitions' included")
    arguments = parser.parse_args()

    try:
        lef = Lef(arguments.lefs)
        names = [name for name, _, _ in arguments.level]
        levels, layouts, netlists = {}, {}, {}
        for name, def_path, netlist_path in arguments.level:
            layouts[name] = Layout(def_path)
            netlists[name] = read_netlist(netlist_path)
            levels[name] = classify(layouts[name], netlists[name], lef, names)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL  %s" % error)
        return 1

    failed = False

    # placed cells against the components less fill, taps, SRAMs and partitions
    for name in names:
        counts = levels[name]
        cells = sum(counts[key] for key, _ in CELL_KINDS)
        others = sum(counts[key] for key, _ in OTHER_KINDS)
        components = len(layouts[name].components)
        direct = sum(1 for master in layouts[name].components.values()
                     if by_master(lef, master, names) not in ("fill", "sram", "partition", "tap"))
        if cells + others != components or cells != direct:
            print("FAIL  %s: kinds add up to %d cells and %d others, the layout has %d components and %d cells"
                  % (name, cells, others, components, direct))
            failed = True

    try:
        copies = copies_in_core(layouts)
    except ValueError as error:
        print("FAIL  %s" % error)
        return 1

    width = max(len(label) for _, label in CELL_KINDS + OTHER_KINDS) + 2
    core = "core (%s)" % " + ".join("%d x %s" % (copies[name], name) if copies[name] > 1 else name
                                    for name in names)
    print("%-*s" % (width, "kind") + "".join("%12s" % column for column in names)
          + ("  %s" % core if len(names) > 1 else ""))

    def row(label, values):
        print("%-*s" % (width, label) + "".join("%12s" % format(value, ",") for value in values))

    def values(key):
        line = [levels[name][key] for name in names]
        if len(names) > 1:
            line.append(sum(levels[name][key] * copies[name] for name in names))
        return line

    for key, label in CELL_KINDS:
        row(label, values(key))
    totals = [sum(levels[name][key] for key, _ in CELL_KINDS) for name in names]
    if len(names) > 1:
        totals.append(sum(total * copies[name] for total, name in zip(totals, names)))
    row("placed cells", totals)
    for key, label in OTHER_KINDS:
        row(label, values(key))

    # synthesized cells that the layout no longer holds
    for name in names:
        placed = layouts[name].components
        cells = {instance: master for instance, master in netlists[name].items()
                 if by_master(lef, master, names) not in ("sram", "partition")}
        registers = sum(1 for master in cells.values()
                        if by_master(lef, master, names) is None and synthesized_kind(lef, master) in ("plain", "scan"))
        gone = [master for instance, master in cells.items() if instance not in placed]
        repeaters = sum(1 for master in gone if REPEATER.match(master))
        print("%s: %s synthesized cells with %s registers, %s of them not placed (%s buffers and inverters, "
              "%s other cells)" % (name, format(len(cells), ","), format(registers, ","), format(len(gone), ","),
                                   format(repeaters, ","), format(len(gone) - repeaters, ",")))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
