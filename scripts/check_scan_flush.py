#!/usr/bin/env python3
"""Count the scan flops of a netlist, or judge a scan flush run against that count."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")
CHAINS = 8
MARGIN = 64


def modules(paths):
    """{module: [master of each instance]} of structural Verilog."""
    found = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            body = re.sub(r"//[^\n]*", "", match.group(2))
            masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\(", body, re.M)
            found[match.group(1)] = [master for master, _ in masters
                                     if master not in ("input", "output", "inout", "wire", "reg", "assign")]
    return found


def scan_flops(design, top, depth=0):
    if top not in design or depth > 8:
        raise ValueError("module %s is not in the netlists" % top)
    count = 0
    for master in design[top]:
        if SCAN_FLOP.match(master):
            count += 1
        elif master in design:
            count += scan_flops(design, master, depth + 1)
    return count


def judge(log, expected):
    lengths, verdict = {}, None
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            chain = re.match(r"chain (\d+): (\d+) flops, (\d+) bits compared$", line)
            lost = re.match(r"chain (\d+): the pattern does not come out", line)
            if chain:
                lengths[int(chain.group(1))] = (int(chain.group(2)), int(chain.group(3)))
            elif lost:
                lengths[int(lost.group(1))] = None
            elif line in ("SCAN PASS", "SCAN FAIL"):
                verdict = line
    faults = 0
    for index in range(CHAINS):
        if index not in lengths:
            print("FAIL  chain %d has no result in %s" % (index, log))
            faults += 1
        elif lengths[index] is None:
            print("FAIL  chain %d: the pattern never reached scan_out[%d]" % (index, index))
            faults += 1
        else:
            length, compared = lengths[index]
            print("ok    chain %d: %d flops, %d bits seen at scan_out[%d]" % (index, length, compared, index))
    total = sum(entry[0] for entry in lengths.values() if entry)
    if total != expected:
        print("FAIL  the chains hold %d flops, the netlist %d scan flops" % (total, expected))
        faults += 1
    else:
        print("ok    the chains hold all %d scan flops" % expected)
    if verdict != "SCAN PASS":
        print("FAIL  the run ended with %s" % (verdict or "no verdict"))
        faults += 1
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--log", help="the run's output; without it, print the bits that a run must shift")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    try:
        expected = scan_flops(modules(arguments.netlists), arguments.top)
        if expected == 0:
            raise ValueError("%s has no scan flop" % arguments.top)
        if arguments.log is None:
            print(expected + MARGIN)
            return
        faults = judge(arguments.log, expected)
    except (OSError, ValueError) as error:
        print("FAIL  %s" % error)
        sys.exit(1)
    print("%d faults" % faults)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
