#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_cut.py    Partition netlist with two broken scan chains
# ----------------------------------------------------------------------
# Chain 3 loses a flop's SI to a constant, which the chain trace sees.
# Chain 5 has a flop's SE tied low, so its chain is intact on paper and
# only the simulation can find that the flop captures D instead.

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift_sim as scan

OUTPUT_PIN = {"SDFH": "QN", "DLL": "Q", "BUF": "Y", "HB": "Y", "INV": "Y"}
INPUT_PIN  = {"SDFH": "SI", "DLL": "D", "BUF": "A", "HB": "A", "INV": "A"}


def family(cell):
    for prefix in OUTPUT_PIN:
        if cell.startswith(prefix):
            return prefix
    return None


def chain_flops(module, index):
    aliases = {target: source for target, source in module.assigns}
    drivers = {}
    for instance in module.instances:
        prefix = family(instance.cell)
        if prefix and instance.pins.get(OUTPUT_PIN[prefix]):
            drivers[instance.pins[OUTPUT_PIN[prefix]][0]] = (instance, prefix)

    flops = []
    net = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
    while net in drivers:
        instance, prefix = drivers[net]
        if prefix == "SDFH":
            flops.append(instance)
        net = instance.pins[INPUT_PIN[prefix]][0]
        net = aliases.get(net, net)
    return flops


def rewire(lines, instance, pin, value):
    for number in range(instance.line - 1, len(lines)):
        pattern = re.compile(r"\." + pin + r"\([^)]*\)")
        if pattern.search(lines[number]):
            lines[number] = pattern.sub(f".{pin}({value})", lines[number], count=1)
            return
        if lines[number].rstrip().endswith(");"):
            break
    raise SystemExit(f"pin {pin} of {scan.bare(instance.name)} not found")


def main():
    parser = argparse.ArgumentParser(description="Cut two scan chains of a partition netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    args.output.parent.mkdir(parents=True, exist_ok=True)
    source = scan.verilog_netlist(args.netlist, args.output.parent)
    module = scan.Parser(source).modules()["llr_port"]
    lines = source.read_text().splitlines(keepends=True)

    # Middle flop of chain 3 and of chain 5
    for index, pin, value in ((3, "SI", "1'b0"), (5, "SE", "1'b0")):
        flops = chain_flops(module, index)
        if len(flops) < 2:
            raise SystemExit(f"chain {index} not found in {source}")
        victim = flops[len(flops) // 2]
        rewire(lines, victim, pin, value)
        print(f"chain {index}: {pin} of {scan.bare(victim.name)} tied to {value}")

    args.output.write_text("".join(lines))


if __name__ == "__main__":
    main()
