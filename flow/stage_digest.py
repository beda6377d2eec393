#!/usr/bin/env python3
"""Digest of the variables and files that one stage of the layout flow reads."""

import hashlib
import os
import re
import sys

import yaml

IGNORED = {"NUM_CORES", "ISSUE_VARIABLES", "ISSUE_VARIABLES_NAMES",
           "COMMAND_LINE_ARGS", "UNSET_VARIABLES_NAMES"}


def read_variables(stream):
    variables = {}
    text = stream.read()
    text = re.sub(r"^ISSUE_VARIABLES:\s*", "", text)
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)=(.*)$", line)
        if match and match.group(1) not in IGNORED:
            variables[match.group(1)] = match.group(2).strip().strip("'")
    if not variables:
        sys.exit("stage_digest: no variables read from the flow")
    return variables


def stage_table():
    path = os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")
    with open(path) as handle:
        table = yaml.safe_load(handle)
    return {name: entry.get("stages", ["All stages"])
            for name, entry in table.items() if isinstance(entry, dict)}


# Files that the build writes are left to make's own prerequisites. Hashed here, a netlist that
# did not yet exist when a clean build first took the digest would change it at the next call,
# and the stage and all after it would be built again behind a finished sign-off run.
BUILD = os.environ.get("L0C_BUILD_DIR")


def files_in(value):
    found = []
    for word in value.split():
        if not os.path.isfile(word):
            continue
        if os.path.realpath(word).startswith(os.path.realpath(BUILD) + os.sep):
            continue
        found.append(word)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: stage_digest.py STAGE OUTPUT < variables")
    stage, output = sys.argv[1], sys.argv[2]
    if not BUILD:
        sys.exit("stage_digest: L0C_BUILD_DIR names no build folder")
    variables = read_variables(sys.stdin)
    stages = stage_table()

    chosen = {name: value for name, value in variables.items()
              if name in stages
              and (stage in stages[name] or "All stages" in stages[name])}

    # a variable that the flow's table does not know counts where a hook of the stage names it
    hook_text = ""
    for value in chosen.values():
        for path in files_in(value):
            if path.endswith((".tcl", ".py", ".mk", ".sdc")):
                with open(path, errors="replace") as handle:
                    hook_text += handle.read()
    for name, value in variables.items():
        if name not in stages and re.search(r"\b%s\b" % name, hook_text):
            chosen[name] = value

    lines = []
    for name in sorted(chosen):
        lines.append("%s=%s" % (name, chosen[name]))
        for path in files_in(chosen[name]):
            with open(path, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
            lines.append("  %s %s" % (digest, path))
    text = "\n".join(lines) + "\n"

    # rewritten only on a change, so that make sees a new time stamp only then
    old = None
    if os.path.exists(output):
        with open(output) as handle:
            old = handle.read()
    if text != old:
        with open(output, "w") as handle:
            handle.write(text)
        print("stage_digest: %s inputs changed" % stage)


if __name__ == "__main__":
    main()
