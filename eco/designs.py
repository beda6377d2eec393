#!/usr/bin/env python3
"""Write the ECO's design descriptions: copies of the frozen ones whose sources, model and
bench point at the patched copy of the sources."""

import json
import sys

FOLDERS = ("rtl/", "model/", "tb/")


def moved(path, source):
    return source + "/" + path if path.startswith(FOLDERS) else path


def rewrite(value, source):
    if isinstance(value, str):
        return moved(value, source)
    if isinstance(value, list):
        return [rewrite(item, source) for item in value]
    if isinstance(value, dict):
        return {key: rewrite(item, source) for key, item in value.items()}
    return value


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: designs.py FROZEN.json SOURCE_FOLDER OUT.json")
    frozen, source, out = sys.argv[1:]
    with open(frozen) as handle:
        design = json.load(handle)
    keys = ("files", "inc", "bench", "model")
    changed = {key: rewrite(item, source) if key in keys else item for key, item in design.items()}
    if changed == design:
        sys.exit("designs.py: %s names no file under %s" % (frozen, " ".join(FOLDERS)))
    with open(out, "w") as handle:
        json.dump(changed, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
