#!/usr/bin/env python3
"""Fail when a flow log shows a constraint that matches nothing."""

import re
import sys

PATTERNS = [
    re.compile(r"\[WARNING STA-\d+\] .* not found\."),
    re.compile(r"\[WARNING STA-\d+\] .* does nothing"),
    re.compile(r"\[ERROR [A-Z]+-\d+\]"),
]

faults = 0
for path in sys.argv[1:]:
    try:
        with open(path, errors="replace") as handle:
            lines = handle.readlines()
    except OSError as error:
        print("check_log: cannot read %s: %s" % (path, error))
        faults += 1
        continue
    for line in lines:
        if any(pattern.search(line) for pattern in PATTERNS):
            print("%s: %s" % (path, line.rstrip()))
            faults += 1
if faults:
    sys.exit("check_log: %d faults in the flow logs" % faults)
