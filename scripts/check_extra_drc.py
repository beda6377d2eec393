"""Runs the kit's extra DRC rules on a whole GDS, all of them in the kit's deep mode, or some in tiles.

Sign-off runs the same deck split in parts, flat and on one thread each; on the whole top its
latch-up part did not end within a working session. By default this check runs the kit's deck
file unchanged, with the run mode and thread count that its own runner defaults to, and judges
the report that the deck writes.

With --rules, it writes a copy of the deck into --out that keeps the named rules alone, with the
layer derivations that they use (every statement of the kit's deck, word for word, or left out
whole), and with --tile it runs that copy flat in square tiles of that size with --border um of
context, on several threads. A marker that crosses a tile line comes in parts, one a tile, so a
tiled run counts each rule's markers as the regions that they merge into. The report must then
hold exactly the named rules.

Markers in the kit's own macros (cells whose names start with one of --kit-cells) are listed and
not counted: sign-off takes the kit's macros as black boxes whose layout is right. A flat or
tiled run puts every marker in the top cell, so there all of them count. Every other marker
counts. It fails on any counted marker, and when it cannot judge: no KLayout, no deck, no GDS, a
named rule that the deck lacks, a non-zero exit, a time-out, no report, a report that does not
parse, has no rule in it or other rules than those named, or a log without the deck's closing
line.

    python check_extra_drc.py --gds TOP.gds --top l0c_top --out DIR [--threads 8] [--hours 5]
        [--kit-cells PREFIX ...] [--rules RULE ... [--tile UM --border UM]]
    python check_extra_drc.py --judge REPORT.lyrdb --top l0c_top [--kit-cells PREFIX ...]
"""
import argparse
import os
import resource
import shutil
import subprocess
import sys
import time
import re
import xml.etree.ElementTree as ET

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
CLOSING = "KLayout DRC run for maximum ruleSet completed"
# where the kit's deck ends its set-up and begins deriving layers, and where it ends its rules
FIRST_LAYER = "\nActiv = source.polygons"
LAST_RULE = 'puts("Number of DRC errors'
RUN_MODE = "setup_run_mode($run_mode)\n"


def fail(message):
    print(f"extra DRC: FAIL: {message}")
    sys.exit(1)


def read_report(path, top, kit_cells):
    """Rule names, and marker counts per rule in own cells and in the kit's macros."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {path} unreadable: {error}")
    if root.findtext("top-cell") != top:
        fail(f"report {path} is of cell '{root.findtext('top-cell')}', not '{top}'")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {path} has no categories or no items section")
    rules = [c.findtext("name") for c in categories.findall("category")]
    if not rules or any(not r for r in rules):
        fail(f"report {path} names no rule, or a rule without a name")
    counts, kit = {}, {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").split(":")[0]
        if rule not in rules:
            fail(f"report {path} has a marker of unknown rule '{rule}'")
        if not cell:
            fail(f"report {path} has a marker of rule '{rule}' in no cell")
        into = kit if kit_cells and cell.startswith(tuple(kit_cells)) else counts
        into[(rule, cell)] = into.get((rule, cell), 0) + 1
    return rules, counts, kit


def statements(body):
    """The deck's statements between its set-up and its summary, in order: ("layer", name, text)
    for a layer derivation, ("rule", outputs, text) for a rule's block, ("other", None, text) for
    a line of control flow, a comment or a blank line."""
    lines, found, at = body.splitlines(keepends=True), [], 0
    while at < len(lines):
        line = lines[at]
        if re.match(r"\s*->", line):
            end = at
            while not re.match(r"\s*end\.\(\)", lines[end]):
                end += 1
                if end == len(lines):
                    fail(f"a rule's block from deck line '{line.strip()}' has no end")
            block = "".join(lines[at:end + 1])
            outputs = set(re.findall(r'\.output\("([^"]+)"', block))
            if not outputs:
                fail(f"a rule's block from deck line '{line.strip()}' writes no rule")
            found.append(("rule", outputs, block))
            at = end + 1
            continue
        layer = re.match(r"\s*([A-Za-z_]\w*) = ", line)
        if layer:
            found.append(("layer", layer.group(1), line))
        elif re.match(r"\s*(if |end\s*$|#|$)", line):
            found.append(("other", None, line))
        else:
            fail(f"deck line not understood: '{line.strip()}'")
        at += 1
    return found


def rules_deck(text, rules, tile, border):
    """The kit's deck with the named rules alone, and with tiles if tile is given."""
    try:
        start, end = text.index(FIRST_LAYER) + 1, text.index(LAST_RULE)
    except ValueError:
        fail("the deck's layer derivations or its summary line were not found")
    kept, needed, written = [], set(), set()
    for kind, what, words in reversed(statements(text[start:end])):
        if kind == "rule" and what & rules:
            written |= what
        elif kind == "rule" or (kind == "layer" and what not in needed):
            continue
        needed |= set(re.findall(r"\b[A-Za-z_]\w*", words.split(" = ", 1)[-1]))
        kept.append(words)
    if written != rules:
        fail(f"the deck writes {sorted(written)} where {sorted(rules)} were named")
    head = text[:start]
    if tile:
        if head.count(RUN_MODE) != 1:
            fail("the deck's run-mode line was not found once")
        head = head.replace(RUN_MODE, f"{RUN_MODE}tiles({tile}.um)\ntile_borders({border}.um)\n")
    return head + "".join(reversed(kept)) + text[end:]


def merged_counts(path, top):
    """Markers of each rule of a flat report, as the regions that they merge into."""
    try:
        import klayout.db as db
        import klayout.rdb as rdb
    except ImportError as error:
        fail(f"no klayout module to merge the tiles' markers: {error}")
    database = rdb.ReportDatabase()
    database.load(path)
    regions = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        region = regions.setdefault(rule, db.Region())
        shapes = 0
        for value in item.each_value():
            if value.is_polygon():
                shape = value.polygon()
            elif value.is_box():
                shape = db.DPolygon(value.box())
            elif value.is_edge_pair():
                shape = value.edge_pair().polygon(0.001)
            else:
                fail(f"report {path} has a marker of rule '{rule}' whose shape is not read: {value}")
            region.insert(shape.to_itype(0.001))
            shapes += 1
        if not shapes:
            fail(f"report {path} has a marker of rule '{rule}' without a shape")
    return {(rule, top): region.merged().count() for rule, region in regions.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out")
    parser.add_argument("--judge", help="judge this report of an earlier run, and run nothing")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--hours", type=float, default=5.0, help="time-out")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--kit-cells", nargs="*", default=[],
                        help="name prefixes of the kit's macro cells, whose markers are not counted")
    parser.add_argument("--rules", nargs="+", help="run these rules of the deck alone")
    parser.add_argument("--tile", type=int, help="with --rules: run flat in square tiles of this many um")
    parser.add_argument("--border", type=float, default=20.0, help="um of context around each tile")
    args = parser.parse_args()
    if args.tile and not args.rules:
        parser.error("--tile needs --rules")
    if args.judge:
        judge(args, args.judge, "an earlier run")
        return
    if not args.gds or not args.out:
        parser.error("--gds and --out are needed unless --judge is given")

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck = os.path.join(pdk, DECK)
    for what, path in (("deck", deck), ("GDS", args.gds)):
        if not os.path.isfile(path):
            fail(f"no {what} {path}")
    if shutil.which(args.klayout) is None:
        fail(f"no {args.klayout} on PATH")

    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "extra.lyrdb")
    log = os.path.join(args.out, "extra.log")
    rules_copy = os.path.join(args.out, "rules.drc")
    for stale in (report, log, rules_copy):
        if os.path.exists(stale):
            os.remove(stale)
    mode = "deep"
    if args.rules:
        with open(deck) as handle:
            text = rules_deck(handle.read(), set(args.rules), args.tile, args.border)
        with open(rules_copy, "w") as handle:
            handle.write(text)
        deck = rules_copy
        mode = "flat" if args.tile else "deep"
    command = [args.klayout, "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"log={os.path.abspath(log)}",
               "-rd", f"run_mode={mode}", "-rd", f"threads={args.threads}"]
    with open(os.path.join(args.out, "extra.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    start = time.time()
    with open(os.path.join(args.out, "extra.out"), "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.hours * 3600)
        except subprocess.TimeoutExpired:
            fail(f"time-out after {args.hours} h")
    hours = (time.time() - start) / 3600
    peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    if result.returncode != 0:
        fail(f"KLayout exit {result.returncode}, see {args.out}/extra.out")
    if not os.path.isfile(report):
        fail(f"no report {report}")
    try:
        with open(log) as handle:
            closed = CLOSING in handle.read()
    except OSError:
        closed = False
    if not closed:
        fail(f"the deck's log {log} lacks its closing line")

    how = f"{args.tile} um tiles with {args.border:g} um borders" if args.tile else f"{mode} mode"
    judge(args, report, f"{hours:.2f} h, peak {peak_gb:.1f} GB, {args.threads} threads, {how}")


def judge(args, report, how):
    rules, counts, kit = read_report(report, args.top, args.kit_cells)
    if args.rules and set(rules) != set(args.rules):
        fail(f"report {report} holds the rules {sorted(rules)}, not {sorted(args.rules)}")
    if args.tile:
        counts = merged_counts(report, args.top)
        how += ", markers merged across tile lines"
    print(f"extra DRC: {args.top}: {len(rules)} rules, {sum(counts.values())} markers, {how}")
    for rule, cell in sorted(counts):
        print(f"  {rule}: {counts[(rule, cell)]} in {cell}")
    for rule, cell in sorted(kit):
        print(f"  not counted, in the kit's macro: {rule}: {kit[(rule, cell)]} in {cell}")
    if counts:
        fail(f"{sum(counts.values())} markers")
    print("extra DRC: PASS")


if __name__ == "__main__":
    main()
