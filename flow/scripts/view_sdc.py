# The views are written without driving cells, and without the flow's own cut of setup from the
# test pins, so that they keep the setup arcs of scan_en and test_mode for the chip.
import re
import sys

FLOW_ONLY = "set_false_path -setup -from [list [get_ports {scan_en}] [get_ports {test_mode}]]"


def statements(text):
    lines = text.split("\n")
    joined = []
    for line in lines:
        if joined and joined[-1].endswith("\\"):
            joined[-1] = joined[-1][:-1] + " " + line.strip()
        else:
            joined.append(line)
    return joined


def main():
    source, target = sys.argv[1:3]
    kept, dropped = [], 0
    for statement in statements(open(source).read()):
        plain = re.sub(r"\s+", " ", statement).strip()
        if plain.startswith("set_driving_cell"):
            continue
        if plain == FLOW_ONLY:
            dropped += 1
            continue
        kept.append(statement)
    with open(target, "w") as handle:
        handle.write("\n".join(kept))
    print("view constraints: %d statements, flow-only setup cut on the test pins dropped %d time(s)"
          % (len(kept), dropped))


if __name__ == "__main__":
    main()
