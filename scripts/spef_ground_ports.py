#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spef_ground_ports.py    Port nodes' coupling as ground capacitance
# ----------------------------------------------------------------------
# Usage: spef_ground_ports.py SPEF COPY
#
# Read with read_spef -path, a partition's SPEF loses the coupling
# capacitance on its port nodes. The copy lists each such coupling as
# ground capacitance on the port node, where the flat session keeps it.

import sys


def stop(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def is_port_node(node):
    return not node.startswith("*") and ":" not in node


def main():
    if len(sys.argv) != 3:
        stop("usage: spef_ground_ports.py SPEF COPY")
    source, copy = sys.argv[1:]
    nets = 0
    moved = 0
    total = 0.0
    unit = None
    try:
        reader = open(source)
    except OSError as error:
        stop(f"missing file {source}: {error}")
    with reader, open(copy, "w") as writer:
        section = None
        port = None
        for line in reader:
            fields = line.split()
            if fields[:1] == ["*C_UNIT"]:
                unit = {"PF": 1e3, "FF": 1.0}.get(fields[2].upper()) if len(fields) == 3 else None
                if unit is None or fields[1] != "1":
                    stop(f"{source}: capacitance unit {' '.join(fields[1:])} is not 1 PF or 1 FF")
            elif fields and fields[0] == "*D_NET":
                section, port = None, None
            elif fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
                if section == "*CAP" and port is not None:
                    nets += 1
            elif section == "*CONN" and len(fields) >= 2 and fields[0] == "*P" and is_port_node(fields[1]):
                port = fields[1]
            elif section == "*CAP" and port is not None and len(fields) == 4:
                index, first, second, value = fields
                if port in (first, second):
                    line = f"{index} {port} {value}\n"
                    moved += 1
                    total += float(value)
            writer.write(line)
    if nets == 0 or unit is None:
        stop(f"{source}: no port net or no capacitance unit")
    print(f"{copy}: {moved} couplings on {nets} port nets grounded, {total * unit:.1f} fF")


main()
