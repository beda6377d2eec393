#!/usr/bin/env python3
"""Finish a level's abstract from its routed DEF: antenna areas on the signal pins, and holes in
the obstructions where the DEF blocks a layer for a region that the chip may use."""

import argparse
import re
import sys

# difference between a stated and a computed area that is taken as rounding, in um2
TOLERANCE = 1e-3


def read_cells(paths):
    """Gate and diffusion area of every cell pin, as (macro, pin) -> (gate, diffusion), the size
    of every macro, and the lowest and highest y of its shapes on each layer."""
    areas, sizes, spans = {}, {}, {}
    for path in paths:
        macro = pin = layer = None
        gate = diffusion = 0.0
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, layer = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, gate, diffusion = words[1], 0.0, 0.0
                elif macro and words[0] == "LAYER":
                    layer = words[1]
                elif macro and layer and words[0] == "RECT":
                    _, bottom, _, top = (float(value) for value in words[-5:-1])
                    low, high = spans.get((macro, layer), (bottom, top))
                    spans[(macro, layer)] = (min(low, bottom), max(high, top))
                elif pin and words[0] == "ANTENNAGATEAREA":
                    gate += float(words[1])
                elif pin and words[0] == "ANTENNADIFFAREA":
                    diffusion += float(words[1])
                elif pin and words[:2] == ["END", pin]:
                    areas[(macro, pin)] = (gate, diffusion)
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return areas, sizes, spans


def read_def(path):
    """Components with their placements, the members of each net that has a port, and the layer
    blockages."""
    components, placements, port_nets, blockages = {}, {}, {}, []
    units = None
    section = None
    net, members = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "BLOCKAGES", "PINS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components[words[1]] = words[2]
                where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if where:
                    placements[words[1]] = (int(where.group(1)), int(where.group(2)), where.group(3))
            elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"]:
                box = [int(value) / units for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                blockages.append((words[2], tuple(box)))
            elif section == "NETS":
                if words[0] == "-":
                    net, members = words[1], []
                if net is not None:
                    # the members stand ahead of the wiring, which starts with the first '+'
                    head = line.split(" + ")[0] if "+" in line else line
                    members += re.findall(r"\( (\S+) (\S+) \)", head)
                    if "+" in line or line.rstrip().endswith(";"):
                        if any(component == "PIN" for component, _ in members):
                            port_nets[net] = members
                        net = None
    if units is None:
        raise ValueError("no units in %s" % path)
    placements = {name: (x / units, y / units, orient) for name, (x, y, orient) in placements.items()}
    return components, placements, port_nets, blockages


def split_pins(text):
    """The abstract's macro, and the span of each PIN statement in its text."""
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    if not macro:
        raise ValueError("no MACRO in the abstract")
    pins = [(match.group(1), match.start(), match.end())
            for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M)]
    return macro.group(1), pins


def stated(body, keyword):
    values = [float(value) for value in re.findall(r"%s ([\d.]+)" % keyword, body)]
    return max(values) if values else None


def pin_areas(text, components, port_nets, cells, faults):
    """Check the stated areas of every signal pin, and add those that the abstract lacks."""
    macro, pins = split_pins(text)
    by_port = {}
    for members in port_nets.values():
        for component, pin in members:
            if component == "PIN":
                by_port[pin] = members
    pieces, last, added, checked, signals = [], 0, 0, 0, 0
    for name, start, end in pins:
        body = text[start:end]
        use = re.search(r"USE (\S+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        signals += 1
        layer = re.search(r"^\s+LAYER (\S+) ;", body, re.M)
        if name not in by_port or not layer:
            faults.append("pin %s: no net in the layout or no shape in the abstract" % name)
            continue
        gate = diffusion = 0.0
        for component, pin in by_port[name]:
            if component == "PIN":
                continue
            master = components.get(component)
            if (master, pin) not in cells:
                faults.append("pin %s: no LEF pin %s/%s of %s" % (name, master, pin, component))
                continue
            gate += cells[(master, pin)][0]
            diffusion += cells[(master, pin)][1]

        lines = []
        for keyword, area in (("ANTENNADIFFAREA", diffusion), ("ANTENNAGATEAREA", gate)):
            given = stated(body, keyword)
            if given is None and area > 0:
                if keyword == "ANTENNAGATEAREA" and "ANTENNAMODEL" not in body:
                    lines.append("    ANTENNAMODEL OXIDE1 ;\n")
                lines.append("    %s %.6f LAYER %s ;\n" % (keyword, area, layer.group(1)))
                added += 1
            elif given is not None and abs(given - area) > TOLERANCE:
                faults.append("pin %s: %s %.6f in the abstract, %.6f in the layout" % (name, keyword, given, area))
            else:
                checked += given is not None
        if lines:
            # new areas go after the pin's direction and use, ahead of its ports
            insert = start + re.search(r"^    PORT", body, re.M).start()
            pieces.append(text[last:insert])
            pieces.append("".join(lines))
            last = insert
    pieces.append(text[last:])
    print("%s: %d signal pins, %d areas agree with the layout, %d added" % (
        macro, signals, checked, added))
    return "".join(pieces)


def cut(box, hole):
    """The parts of box outside hole, as rectangles."""
    x1, y1, x2, y2 = box
    h1, h2 = (max(x1, hole[0]), max(y1, hole[1])), (min(x2, hole[2]), min(y2, hole[3]))
    if h1[0] >= h2[0] or h1[1] >= h2[1]:
        return [box]
    parts = [(x1, y1, x2, h1[1]), (x1, h2[1], x2, y2), (x1, h1[1], h1[0], h2[1]), (h2[0], h1[1], x2, h2[1])]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def cell_metal(holes, layer, components, placements, sizes, spans):
    """The parts of the holes that the placed cells' own shapes on a layer reach into, such as
    the supply rails that the kit's cells draw past their top and bottom edges, merged along x."""
    strips = {}
    for name, (x, y, orient) in placements.items():
        master = components[name]
        if (master, layer) not in spans or orient not in ("N", "FS", "S", "FN"):
            continue
        width, height = sizes[master]
        low, high = spans[(master, layer)]
        if orient in ("S", "FS"):
            low, high = height - high, height - low
        box = (x, y + low, x + width, y + high)
        for hole in holes:
            part = (max(box[0], hole[0]), max(box[1], hole[1]), min(box[2], hole[2]), min(box[3], hole[3]))
            if part[0] < part[2] and part[1] < part[3]:
                strips.setdefault((part[1], part[3]), []).append((part[0], part[2]))
    merged = []
    for (bottom, top), spans_x in sorted(strips.items()):
        spans_x.sort()
        start, end = spans_x[0]
        for left, right in spans_x[1:] + [(float("inf"), float("inf"))]:
            if left > end + 1e-6:
                merged.append((start, bottom, end, top))
                start, end = left, right
            else:
                end = max(end, right)
    return merged


def open_regions(text, blockages, layers, cells, faults):
    """Cut the DEF's blockages on the given layers out of the abstract's obstructions, keep the
    cells' own metal inside them obstructed, and give the outline less those regions as the
    OVERLAP layer."""
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not obs or not size:
        faults.append("the abstract has no OBS or no SIZE")
        return text
    holes = [box for layer, box in blockages if layer in layers]
    for layer in layers:
        if not any(name == layer for name, _ in blockages):
            faults.append("no blockage on %s in the layout" % layer)
    outline = [(0.0, 0.0, float(size.group(1)), float(size.group(2)))]
    for hole in holes:
        outline = [part for box in outline for part in cut(box, hole)]

    lines, layer, opened = [], None, set()
    for line in obs.group(1).splitlines(True):
        words = line.split()
        if words[0] == "LAYER":
            layer = words[1]
            lines.append(line)
        elif words[0] == "RECT" and layer in layers:
            box = tuple(float(value) for value in words[1:5])
            parts = [box]
            layer_holes = [hole for blocked, hole in blockages if blocked == layer]
            for hole in layer_holes:
                parts = [part for piece in parts for part in cut(piece, hole)]
            if parts != [box] and layer not in opened:
                opened.add(layer)
                parts += cell_metal(layer_holes, layer, *cells)
            lines += ["     RECT  %g %g %g %g ;\n" % part for part in parts]
        else:
            lines.append(line)
    lines.append("    LAYER OVERLAP ;\n")
    lines += ["     RECT  %g %g %g %g ;\n" % part for part in outline]
    for hole in sorted(set(holes)):
        print("opened %.2f x %.2f um at (%.2f, %.2f) on %s" % (
            hole[2] - hole[0], hole[3] - hole[1], hole[0], hole[1], ", ".join(sorted(layers))))
    if len(opened) != len(layers):
        faults.append("%d of %d layers opened in the obstructions" % (len(opened), len(layers)))
    return text[:obs.start(1)] + "".join(lines) + text[obs.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="the abstract as the router wrote it")
    parser.add_argument("layout", help="the level's routed DEF")
    parser.add_argument("lefs", nargs="+", help="LEF of every cell and macro in the layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--open", default="", help="layers whose DEF blockages the chip may use")
    arguments = parser.parse_args()

    faults = []
    try:
        with open(arguments.abstract) as handle:
            text = handle.read()
        components, placements, port_nets, blockages = read_def(arguments.layout)
        areas, sizes, spans = read_cells(arguments.lefs)
        text = pin_areas(text, components, port_nets, areas, faults)
        if arguments.open:
            text = open_regions(text, blockages, set(arguments.open.split()),
                                (components, placements, sizes, spans), faults)
    except (OSError, ValueError, IndexError, AttributeError) as error:
        faults.append("inputs read and parsed (%s: %s)" % (type(error).__name__, error))
    for fault in faults:
        print("FAIL  %s" % fault)
    if faults:
        sys.exit("%d faults, %s not written" % (len(faults), arguments.out))
    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
