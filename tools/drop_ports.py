#!/usr/bin/env python3
"""Copy a flat netlist with the named output ports of its top module turned into wires.

eqcheck compares every output of the two designs, so the scan outputs, which only the layout
drives, are taken off both: gatesyn ref --remove-port for the reference, this for the netlist.
"""
import re
import sys


def drop(text, top, ports):
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"drop_ports: no module {top}")
    end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():end].split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        sys.exit(f"drop_ports: {top} has no port {', '.join(sorted(missing))}")
    header = text[:start.end()] + ",\n    ".join(kept) + text[end:]
    body_start = start.start()
    body_end = header.index("endmodule", body_start)
    body = header[body_start:body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")
    return header[:body_start] + body + header[body_end:]


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST TOP PORT...")
    with open(sys.argv[1]) as netlist:
        sys.stdout.write(drop(netlist.read(), sys.argv[2], sys.argv[3:]))
