"""Runs the kit's extra DRC rules on a whole GDS in the kit's hierarchical (deep) mode.

Sign-off runs the same deck split in parts, flat and on one thread each; on the whole top its
latch-up part did not end within a working session. This check runs the kit's deck file
unchanged, with the run mode and thread count that its own runner defaults to, and judges the
report that the deck writes.

Markers in the kit's own macros (cells whose names start with one of --kit-cells) are listed and
not counted: sign-off takes the kit's macros as black boxes whose layout is right. Every other
marker counts. It fails on any counted marker, and when it cannot judge: no KLayout, no deck, no GDS, a non-zero exit,
a time-out, no report, a report that does not parse or has no rule in it, or a log without the
deck's closing line.

    python check_extra_drc.py --gds TOP.gds --top l0c_top --out DIR [--threads 8] [--hours 5]
        [--kit-cells PREFIX ...]
    python check_extra_drc.py --judge REPORT.lyrdb --top l0c_top [--kit-cells PREFIX ...]
"""
import argparse
import os
import resource
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
CLOSING = "KLayout DRC run for maximum ruleSet completed"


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
    args = parser.parse_args()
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
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = [args.klayout, "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"log={os.path.abspath(log)}",
               "-rd", "run_mode=deep", "-rd", f"threads={args.threads}"]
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

    judge(args, report, f"{hours:.2f} h, peak {peak_gb:.1f} GB, {args.threads} threads, deep mode")


def judge(args, report, how):
    rules, counts, kit = read_report(report, args.top, args.kit_cells)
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
