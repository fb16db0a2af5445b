#!/usr/bin/env python3
# ----------------------------------------------------------------------
# boundary_spef.py    Partition SPEF with port coupling grounded
# ----------------------------------------------------------------------
# Usage: boundary_spef.py PORT_SPEF SLICE_SPEF OUT_SPEF OUT_LOADS INSTANCE...
#
# OpenSTA's read_spef -path drops every coupling capacitor on a partition
# port node (a node named by the port alone), because in a flat network
# that node is the instance's hierarchical pin, whose net is the slice's
# net and not the partition net being read. The copy written here turns
# each such capacitor into a ground capacitor on the port node, as the
# partition's own session grounds it. OUT_LOADS gives, for every slice net
# at a partition pin, the wire capacitance that the flat session must read:
# the slice net's total plus the totals of the partition nets joined to it.
# OUT_LOADS.coupled lists the ports by the coupling grounded on them.

import re
import sys


def stop(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def value_of(token, where):
    try:
        return float(token)
    except ValueError:
        stop(f"{where}: capacitance {token} is not a number")


class Spef:
    """Header, name map and delimiter of one SPEF, read as it streams."""

    def __init__(self, path):
        self.path = path
        self.names = {}
        self.delimiter = ":"
        self.femtofarads = None
        self.line_number = 0

    def where(self):
        return f"{self.path} line {self.line_number}"

    def name(self, token):
        if token.startswith("*") and token[1:].isdigit():
            if token not in self.names:
                stop(f"{self.where()}: no name map entry {token}")
            return self.names[token]
        return token

    def split_node(self, token):
        """(owner, pin or subnode), or (port, None) for a bare port node."""
        match = re.match(r"^((?:[^\\" + re.escape(self.delimiter) + r"]|\\.)*)"
                         + re.escape(self.delimiter) + r"([^" + re.escape(self.delimiter) + r"]+)$", token)
        if not match:
            return self.name(token), None
        return self.name(match.group(1)), match.group(2)

    def header(self, words):
        if words[0] == "*DELIMITER" and len(words) == 2:
            self.delimiter = words[1]
        elif words[0] == "*C_UNIT":
            units = {"FF": 1.0, "PF": 1000.0}
            if len(words) != 3 or words[2] not in units:
                stop(f"{self.where()}: unparsed unit line {' '.join(words)}")
            self.femtofarads = value_of(words[1], self.where()) * units[words[2]]


def plain(name):
    return name.replace("\\", "")


def nets(spef, handle, output=None):
    """Yields (net, total, conn, caps) for each *D_NET. Every line is
    copied to output, each net's block once the caller has seen it, so
    that a capacitor line changed in caps is written changed."""
    section = "header"
    net = None
    block = []
    for line in handle:
        spef.line_number += 1
        words = line.split()
        key = words[0] if words else ""

        if not words or key.startswith("//"):
            pass
        elif key == "*D_NET":
            if section not in ("header", "name_map", "ports", "end"):
                stop(f"{spef.where()}: *D_NET inside net {net}")
            if len(words) != 3:
                stop(f"{spef.where()}: unparsed line {line.strip()}")
            if spef.femtofarads is None:
                stop(f"{spef.where()}: *D_NET ahead of *C_UNIT")
            net = spef.name(words[1])
            total = value_of(words[2], spef.where())
            conn = []
            caps = []
            section = "net"
        elif key in ("*CONN", "*CAP", "*RES") and section in ("net", "conn", "cap"):
            section = key[1:].lower()
        elif key == "*END" and section in ("conn", "cap", "res"):
            block.append(line)
            yield net, total, conn, caps
            if output:
                for cap in caps:
                    block[cap["index"]] = cap["line"]
                output.writelines(block)
            block = []
            section = "end"
            continue
        elif section in ("header", "name_map", "ports"):
            if re.match(r"^\*[A-Z_]+$", key):
                section = {"*NAME_MAP": "name_map", "*PORTS": "ports"}.get(key, "header")
                spef.header(words)
            elif section == "name_map" and len(words) == 2 and re.match(r"^\*\d+$", key):
                spef.names[key] = words[1]
            elif section != "ports" or len(words) < 2:
                stop(f"{spef.where()}: unparsed line {line.strip()}")
        elif section == "conn" and key in ("*P", "*I") and len(words) >= 3:
            conn.append((key, words[1]))
        elif section == "cap" and len(words) in (3, 4):
            caps.append({"index": len(block), "line": line, "id": words[0], "nodes": words[1:-1],
                         "value": value_of(words[-1], spef.where()), "token": words[-1]})
        elif not (section == "res" and len(words) == 4):
            stop(f"{spef.where()}: unparsed line {line.strip()}")

        if section in ("net", "conn", "cap", "res"):
            block.append(line)
        elif output:
            output.write(line)

    if section != "end":
        stop(f"{spef.path}: ends inside section {section}, net {net}")


# ----------------------------------------------------------------------
# Partition SPEF
# ----------------------------------------------------------------------
def ground_port_coupling(path, out_path):
    spef = Spef(path)
    port_totals = {}
    port_grounded = {}
    net_count = 0
    grounded = 0
    grounded_ff = 0.0
    worst_gap = 0.0

    with open(path) as handle, open(out_path, "w") as output:
        for net, total, conn, caps in nets(spef, handle, output):
            net_count += 1
            ports = {plain(spef.name(token)) for kind, token in conn if kind == "*P"}
            if len(ports) > 1:
                stop(f"{path}: net {net} joins ports {sorted(ports)}, which the load table cannot split")

            for cap in caps:
                if len(cap["nodes"]) != 2:
                    continue
                for node in cap["nodes"]:
                    owner, sub = spef.split_node(node)
                    if sub is None and plain(owner) in ports:
                        cap["line"] = f"{cap['id']} {node} {cap['token']}\n"
                        if cap["value"] > 0.0:
                            grounded += 1
                            grounded_ff += cap["value"] * spef.femtofarads
                            port = plain(owner)
                            port_grounded[port] = port_grounded.get(port, 0.0) + cap["value"] * spef.femtofarads
                        break

            # Every capacitor of the net's own section counts into its total
            summed = sum(cap["value"] for cap in caps) * spef.femtofarads
            total *= spef.femtofarads
            gap = abs(summed - total)
            if gap > 0.001 + 1e-4 * total:
                stop(f"{path}: net {net} holds {summed:.4f} fF of its {total:.4f} fF total")
            worst_gap = max(worst_gap, gap)
            for port in ports:
                port_totals[port] = total

    print(f"{path}: {net_count} nets, {len(port_totals)} port nets")
    print(f"grounded {grounded} coupling capacitors above 0 fF at port nodes, {grounded_ff:.3f} fF")
    print(f"largest gap between a net's capacitors and its total {worst_gap:.5f} fF")
    return port_totals, port_grounded


# ----------------------------------------------------------------------
# Slice SPEF: nets at partition pins
# ----------------------------------------------------------------------
def boundary_loads(path, instances, port_totals, out_path):
    spef = Spef(path)
    rows = []
    with open(path) as handle:
        for net, total, conn, caps in nets(spef, handle):
            pins = []
            for kind, token in conn:
                if kind != "*I":
                    continue
                owner, port = spef.split_node(token)
                if port is not None and plain(owner) in instances:
                    pins.append((plain(owner), plain(port)))
            if not pins:
                continue
            share = total * spef.femtofarads
            expected = share + sum(port_totals.get(port, 0.0) for instance, port in pins)
            rows.append((f"{pins[0][0]}/{pins[0][1]}", expected, share, len(pins)))

    if not rows:
        stop(f"{path}: no net reaches a pin of {' '.join(sorted(instances))}")
    with open(out_path, "w") as output:
        output.write(f"# written by scripts/boundary_spef.py from {path}\n")
        output.write("# pin, expected wire capacitance (fF), slice share (fF), partition pins\n")
        for pin, expected, total, count in rows:
            output.write(f"{pin} {expected:.5f} {total:.5f} {count}\n")
    print(f"{path}: {len(rows)} nets at partition pins")


def main():
    if len(sys.argv) < 6:
        stop("usage: boundary_spef.py PORT_SPEF SLICE_SPEF OUT_SPEF OUT_LOADS INSTANCE...")
    port_spef, slice_spef, out_spef, out_loads = sys.argv[1:5]
    instances = set(sys.argv[5:])
    port_totals, port_grounded = ground_port_coupling(port_spef, out_spef)
    boundary_loads(slice_spef, instances, port_totals, out_loads)

    # Ports by the coupling grounded on their nodes, largest first
    with open(out_loads + ".coupled", "w") as output:
        for port, grounded in sorted(port_grounded.items(), key=lambda item: -item[1]):
            output.write(f"{port} {grounded:.5f} {port_totals[port]:.5f}\n")


if __name__ == "__main__":
    main()
