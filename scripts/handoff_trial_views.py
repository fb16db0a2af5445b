#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_trial_views.py    LEF, Liberty, views logs and netlist read
# ----------------------------------------------------------------------
# Usage: handoff_trial_views.py VIEWS LOGS PORT_LOGS
#
# VIEWS is the slice's hand-off folder, LOGS the folder of its views
# sessions' logs and PORT_LOGS that of the partition's.

import re
import statistics
import sys

DESIGN = "llr_slice"
CORNERS = {"slow": ("SS", "0.63", "100.0"), "typical": ("TT", "0.70", "25.0"), "fast": ("FF", "0.77", "0.0")}


def stop(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# ======================================================================
# LEF
# ======================================================================

def read_lef(path):
    text = read(path)
    size = re.search(r"^  SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.MULTILINE)
    if not size:
        stop(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        layers = set(re.findall(r"LAYER (\w+) ;", body))
        if not direction or not use or not layers:
            stop(f"{path}: pin {match.group(1)} lacks a direction, use or layer")
        pins[match.group(1)] = (direction.group(1), use.group(1), layers)
    declared = len(re.findall(r"^  PIN ", text, re.MULTILINE))
    if declared != len(pins) or not pins:
        stop(f"{path}: {declared} PIN lines but {len(pins)} pins parsed")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.MULTILINE | re.DOTALL)
    if not obstruction:
        stop(f"{path}: no OBS")
    covered = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        if re.match(r"\s+LAYER (\w+) ;", line):
            layer = re.match(r"\s+LAYER (\w+) ;", line).group(1)
        elif re.match(r"\s+RECT ", line):
            numbers = [float(value) for value in re.findall(r"-?[0-9.]+", line)]
            if layer is None or len(numbers) != 4:
                stop(f"{path}: unparsed obstruction line {line!r}")
            whole = numbers == [0.0, 0.0, width, height]
            covered[layer] = covered.get(layer, False) or whole
        elif line.strip():
            stop(f"{path}: unparsed obstruction line {line!r}")
    return width, height, pins, covered


# ======================================================================
# Liberty
# ======================================================================

def read_liberty(path):
    text = read(path)
    library = re.match(r"library \((\w+)\)", text)
    cell = re.search(r'^  cell \("(\w+)"\) \{', text, re.MULTILINE)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+);", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+);", text)
    if not (library and cell and voltage and temperature):
        stop(f"{path}: no library, cell, voltage or temperature")
    pins = re.findall(r'^\s*pin\("([^"]+)"\)', text, re.MULTILINE)
    buses = re.findall(r'^\s*bus\("([^"]+)"\)', text, re.MULTILINE)
    # Clock-to-output delays: the first value of every cell_rise table of a
    # rising_edge arc, late where the arc holds while the clock is high and
    # early where it holds while the clock is low
    delays = {"late": [], "early": []}
    for arc in re.finditer(r"timing_type : rising_edge;(.*?)\n\s*\}\n\s*\}", text, re.DOTALL):
        group = text[text.rfind("timing()", 0, arc.start()):arc.end()]
        when = re.search(r'when : "(!?)\w+";', group)
        table = re.search(r'cell_rise\(\w+\) \{.*?values\("([^"]+)"', arc.group(1), re.DOTALL)
        if not when or not table:
            stop(f"{path}: a rising_edge arc without a condition or a cell_rise table")
        delays["early" if when.group(1) else "late"].append(float(table.group(1).split(",")[0]))
    if not pins or not delays["late"] or len(delays["late"]) != len(delays["early"]):
        stop(f"{path}: no pins, or late and early clock-to-output tables unlike in number")
    return library.group(1), cell.group(1), voltage.group(1), temperature.group(1), pins, buses, delays


# ======================================================================
# Views logs
# ======================================================================
# Each corner's views session must load that corner alone: every Liberty
# read names it, and no file of another corner is read.

def read_views_log(path, corner, level):
    text = read(path)
    kit = CORNERS[corner][0]
    reads = re.findall(r"^read_liberty (.*)$", text, re.MULTILINE)
    if not reads:
        stop(f"{path}: no read_liberty line")
    for line in reads:
        words = line.split()
        if len(words) != 3 or words[0] != "-corner" or words[1] != corner:
            stop(f"{path}: read_liberty {line} is not of corner {corner} alone")
        name = words[2].rsplit("/", 1)[-1]
        if not (f"_{kit}_" in name or name == f"llr_port_{corner}.lib" or name == "fakeram7_256x256.lib"):
            stop(f"{path}: {name} is not a library of corner {corner}")
    others = [other for other in CORNERS if other != corner and re.search(rf"-corner {other}\b", text)]
    if others:
        stop(f"{path}: corners {others} are loaded too")
    summary = {}
    for key, pattern in (("replaced", r"Derated checks: (\d+) arcs replaced, (\d+) kept"),
                         ("loads", r"Input loads unlike the model's: (\d+)"),
                         ("shifted", r"Clock-to-output tables over \d+ clock slews: (\d+), in (\d+) groups written late and early"),
                         ("unlike", r"Clock-to-output tables unlike the late arrival: (\d+)"),
                         ("combinational", r"Combinational tables, late in both arcs: (\d+)")):
        found = re.search(pattern, text)
        if not found:
            stop(f"{path}: no line for {key}")
        summary[key] = found.groups()
    kept = set(re.findall(r"^  kept: (\S+)", text, re.MULTILINE))
    print(f"  {level} {corner}: {len(reads)} libraries, all of corner {corner}; checks replaced "
          f"{summary['replaced'][0]}, kept {summary['replaced'][1]} (pins {sorted(kept)}); input loads unlike "
          f"the model's {summary['loads'][0]}; clock-to-output tables "
          f"{summary['shifted'][0]} in {summary['shifted'][1]} late and early groups; unlike {summary['unlike'][0]}; "
          f"combinational {summary['combinational'][0]}")
    return summary


# ======================================================================
# Netlist
# ======================================================================
# Each scan_out port must be driven by exactly one cell output and load no
# cell, directly or through an assign (record handoff_4, section 2).

def read_netlist(path):
    text = read(path)
    module = re.search(rf"^module {DESIGN}\b", text, re.MULTILINE)
    if not module:
        stop(f"{path}: no module {DESIGN}")
    width = re.search(r"^\s*output \[(\d+):0\] scan_out;", text, re.MULTILINE)
    if not width:
        stop(f"{path}: no scan_out port")
    assigns = re.findall(r"^\s*assign (\S+) = (\S+);", text, re.MULTILINE)
    for index in range(int(width.group(1)) + 1):
        port = f"scan_out[{index}]"
        pins = re.findall(rf"\.(\w+)\({re.escape(port)}\)", text)
        sides = [(left, right) for left, right in assigns if port in (left, right)]
        if sides:
            if len(sides) != 1 or sides[0][0] != port or pins:
                stop(f"{path}: {port} has assigns {sides} and pins {pins}")
            source = sides[0][1]
            drivers = re.findall(rf"\.(\w+)\({re.escape(source)}\)", text)
            print(f"  {port}: assigned from {source}, which connects to pins {drivers}")
            if source.startswith("scan_out") or drivers != ["Y"]:
                stop(f"{path}: {port} is assigned from {source} on pins {drivers}")
        else:
            print(f"  {port}: connects to pins {pins}")
            if pins != ["Y"]:
                stop(f"{path}: {port} connects to pins {pins}, one driver expected")


def main():
    if len(sys.argv) != 4:
        stop("usage: handoff_trial_views.py VIEWS LOGS PORT_LOGS")
    views, logs, port_logs = sys.argv[1:]

    width, height, pins, covered = read_lef(f"{views}/{DESIGN}.lef")
    signal = {name: fields for name, fields in pins.items() if fields[1] == "SIGNAL"}
    supply = {name: fields for name, fields in pins.items() if fields[1] != "SIGNAL"}
    directions = {}
    layers = {}
    for direction, _, pin_layers in signal.values():
        directions[direction] = directions.get(direction, 0) + 1
        for layer in pin_layers:
            layers[layer] = layers.get(layer, 0) + 1
    print(f"LEF: {width} x {height} um, {len(signal)} signal pins {directions}, on layers {layers}")
    for name, (direction, use, pin_layers) in sorted(supply.items()):
        print(f"  supply {name} ({use}) on {sorted(pin_layers)}")
    print(f"  obstructions over the whole outline on {sorted(l for l, whole in covered.items() if whole)}; "
          f"other layers {sorted(l for l, whole in covered.items() if not whole)}")

    print("Liberty views")
    expected = set(pins)
    for corner, (kit, voltage, temperature) in CORNERS.items():
        path = f"{views}/{DESIGN}_{corner}.lib"
        library, cell, nominal, degrees, lib_pins, buses, delays = read_liberty(path)
        if library != DESIGN or cell != DESIGN or nominal != voltage or degrees != temperature:
            stop(f"{path}: library {library}, cell {cell}, {nominal} V, {degrees} C")
        if set(lib_pins) != expected or len(lib_pins) != len(expected):
            stop(f"{path}: pins unlike the LEF's ({len(lib_pins)} against {len(expected)})")
        print(f"  {path.rsplit('/', 1)[-1]}: library {library}, {nominal} V, {degrees} C, {len(lib_pins)} pins "
              f"({len(buses)} buses), the LEF's pins; {len(delays['late'])} clock-to-output tables late and early, "
              f"mean first value {statistics.mean(delays['late']):.1f} and {statistics.mean(delays['early']):.1f} ps")

    print("Views sessions, one corner each")
    for corner in CORNERS:
        read_views_log(f"{logs}/handoff_views_{corner}.log", corner, DESIGN)
    for corner in CORNERS:
        read_views_log(f"{port_logs}/handoff_views_{corner}.log", corner, "llr_port")

    print("Netlist")
    read_netlist(f"{views}/{DESIGN}.v")
    for mode in ("func", "shift"):
        for corner in CORNERS:
            path = f"{views}/check_{mode}_{corner}.log"
            text = read(path)
            if "combinational loop" in text or not re.search(rf"^HANDOFF CHECK PASS {DESIGN} {mode} {corner}$", text,
                                                              re.MULTILINE):
                stop(f"{path}: loop warning or no PASS")
    print("  plain-sta checks: no combinational loop, every one of the six ends in PASS")
    print("VIEWS READ")


main()
