#!/usr/bin/env python3
"""Judge the flat timing reports of the top: slack in every mode and corner, or clock skew
across the partition boundary and insertion delay."""

import argparse
import re
import sys

SKEW_LIMIT_NS = 0.300
NUMBER = r"(-?\d+\.\d+)"
LINES = {
    "flat": re.compile(r"flat (\S+) mode (\S+) corner (\S+) parasitics (extracted|estimated) clocks (ideal|propagated)$"),
    "source": re.compile(r"source (top|partition) (extracted|estimated) (\S+) (\S+)$"),
    "annotation": re.compile(r"annotation unannotated (\d+)( .*)?$"),
    "slack": re.compile(r"(setup|hold) worst %s tns %s violations (\d+)$" % (NUMBER, NUMBER)),
    "pins": re.compile(r"boundary pins (\d+)$"),
    "boundary": re.compile(r"boundary (setup|hold) paths (\d+) worst (%s|none) violations (\d+)$" % NUMBER),
    "endpoint": re.compile(r"endpoint (setup|hold) %s (\S+) (\S+)$" % NUMBER),
    "path": re.compile(r"path (setup|hold) %s (\S+) (\S+)$" % NUMBER),
    "skew": re.compile(r"skew pairs (\d+) worst (%s|none)$" % NUMBER),
    "pair": re.compile(r"pair %s (\S+) (\S+)$" % NUMBER),
    "insertion": re.compile(r"insertion (\S+) (\S+) registers (\d+) min %s mean %s max %s$" % (NUMBER, NUMBER, NUMBER)),
    "end": re.compile(r"end$"),
}
NEEDED = ["flat", "annotation", "slack", "pins", "boundary", "skew", "insertion", "end"]


class Report:
    def __init__(self, path):
        self.path = path
        self.sections = {name: [] for name in LINES}
        with open(path) as handle:
            for number, text in enumerate(handle, 1):
                text = text.rstrip("\n")
                if text.startswith("#"):
                    continue
                for name, pattern in LINES.items():
                    match = pattern.match(text)
                    if match:
                        self.sections[name].append(match.groups())
                        break
                else:
                    raise ValueError("%s line %d not understood: %s" % (path, number, text))
        missing = [name for name in NEEDED if not self.sections[name]]
        if missing:
            raise ValueError("%s has no %s line" % (path, ", ".join(missing)))
        if len(self.sections["slack"]) != 2 or len(self.sections["boundary"]) != 2:
            raise ValueError("%s lacks setup or hold" % path)
        self.top, self.mode, self.corner, self.parasitics, self.clocks = self.sections["flat"][0]

    def slack(self, check):
        for name, worst, tns, violations in self.sections["slack"]:
            if name == check:
                return float(worst), float(tns), int(violations)

    def boundary(self, check):
        for name, paths, worst, _, violations in self.sections["boundary"]:
            if name == check:
                return int(paths), None if worst == "none" else float(worst), int(violations)

    def paths(self, check):
        return [(float(slack), start, end) for name, slack, start, end in self.sections["path"] if name == check]


def check_timing(reports):
    faults = 0
    print("worst slack (ns)                      all paths          across the boundary")
    print("%-6s %-6s %-10s %9s %9s %9s %9s" % ("mode", "corner", "parasitics", "setup", "hold", "setup", "hold"))
    for report in reports:
        setup, hold = report.slack("setup"), report.slack("hold")
        cross_setup, cross_hold = report.boundary("setup"), report.boundary("hold")
        print("%-6s %-6s %-10s %9.3f %9.3f %9s %9s" % (
            report.mode, report.corner, report.parasitics, setup[0], hold[0],
            "%.3f" % cross_setup[1] if cross_setup[1] is not None else "none",
            "%.3f" % cross_hold[1] if cross_hold[1] is not None else "none"))
    for report in reports:
        where = "%s %s" % (report.mode, report.corner)
        unannotated = int(report.sections["annotation"][0][0])
        if unannotated:
            print("FAIL  %s: %d loaded nets without parasitics%s" % (where, unannotated,
                                                                     report.sections["annotation"][0][1] or ""))
            faults += 1
        for check in ("setup", "hold"):
            worst, tns, violations = report.slack(check)
            paths, cross_worst, cross_violations = report.boundary(check)
            if paths == 0:
                print("FAIL  %s: no %s path crosses the partition boundary" % (where, check))
                faults += 1
            if worst < 0:
                print("FAIL  %s %s: worst %.3f ns, total %.3f ns, %d endpoints" % (where, check, worst, tns, violations))
                for name, slack, start, end in report.sections["endpoint"]:
                    if name == check and float(slack) < 0:
                        print("        %8.3f  %s -> %s" % (float(slack), start, end))
                faults += 1
            if cross_violations:
                print("FAIL  %s %s: %d of %d paths across the boundary fail" % (where, check, cross_violations, paths))
                for slack, start, end in report.paths(check)[:3]:
                    if slack < 0:
                        print("        %8.3f  %s -> %s" % (slack, start, end))
                faults += 1
    for report in reports:
        for check in ("setup", "hold"):
            worst = [row for row in report.sections["endpoint"] if row[0] == check][:1]
            for _, slack, start, end in worst:
                print("      %s %s worst %s: %.3f ns, %s -> %s" % (report.mode, report.corner, check, float(slack),
                                                               start, end))
    if any(report.parasitics == "estimated" for report in reports):
        print("note: parasitics estimated from placement, not extracted; these are no sign-off figures")
    if any(report.clocks == "ideal" for report in reports):
        print("note: ideal clocks, since the database has no clock tree")
    return faults


def check_skew(reports):
    faults = 0
    for report in reports:
        where = "%s %s" % (report.mode, report.corner)
        if report.clocks != "propagated":
            print("FAIL  %s: ideal clocks, so skew and insertion delay were not measured" % where)
            faults += 1
            continue
        pairs, worst = report.sections["skew"][0][:2]
        if int(pairs) == 0:
            print("FAIL  %s: no register pair exchanges data across the boundary" % where)
            faults += 1
            continue
        worst_pair = report.sections["pair"][0]
        state = "ok  " if abs(float(worst)) <= SKEW_LIMIT_NS else "FAIL"
        print("%s  %s: skew %.3f ns over %s register pairs across the boundary, at most %.3f" % (
            state, where, float(worst), pairs, SKEW_LIMIT_NS))
        print("        %s -> %s (%+.3f ns)" % (worst_pair[1], worst_pair[2], float(worst_pair[0])))
        if state == "FAIL":
            faults += 1
        for clock, side, registers, low, mean, high in report.sections["insertion"]:
            print("        insertion %-7s %-8s %6s registers  min %.3f  mean %.3f  max %.3f ns" % (
                clock, side, registers, float(low), float(mean), float(high)))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["timing", "skew"])
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    try:
        reports = [Report(path) for path in arguments.reports]
    except (OSError, ValueError) as error:
        print("FAIL  reports read: %s" % error)
        sys.exit(1)
    if arguments.check == "timing":
        faults = check_timing(reports)
    else:
        faults = check_skew(reports)
    print("%d faults" % faults)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
