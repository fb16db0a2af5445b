#!/usr/bin/env python3
# ----------------------------------------------------------------------
# integration_figures.py    Run figures of the integration notes' tables
# ----------------------------------------------------------------------
# Usage: integration_figures.py [BUILD]    (or LLR_BUILD=BUILD)
#
# Every figure is read from the build folder's hand-off views, flow
# reports, sign-off results and project check logs. A missing file or a
# line that does not parse ends the run with FAIL and status 1.

import fnmatch
import hashlib
import json
import os
import re
import sys
from decimal import ROUND_HALF_UP, Decimal

PORT = "llr_port"
SLICE = "llr_slice"
CORNERS = ["slow", "typical", "fast"]
SIGNOFF_CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
SHIFT_CLOCK_MHZ = 100


class FigureError(Exception):
    pass


def fail(message):
    raise FigureError(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path, errors="replace") as handle:
        text = handle.read()
    if not text.strip():
        fail(f"empty file {path}")
    return text


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"cannot parse a number from '{text}' in {where}")


def microns(value):
    return Decimal(value).quantize(Decimal("0.01"), rounding=ROUND_HALF_UP)


def span(low, high):
    return f"{low}" if low == high else f"{low} to {high}"


def title(text):
    print()
    print("-" * 70)
    print(text)
    print("-" * 70)


# ----------------------------------------------------------------------
# Paths in the build folder
# ----------------------------------------------------------------------
class Build:
    def __init__(self, root):
        if not os.path.isdir(root):
            fail(f"missing build folder {root}")
        self.root = root
        self.handoff = os.path.join(root, "handoff")
        self.signoff = os.path.join(root, "signoff")
        self.budgets = os.path.join(root, "checks", "budgets")
        self.scan = os.path.join(root, "scan_sim")

    def view(self, level, name):
        return os.path.join(self.handoff, level, name)

    def reports(self, level):
        return os.path.join(self.root, "flow", level, "reports", "asap7", level, "base")

    def results(self, level):
        return os.path.join(self.root, "flow", level, "results", "asap7", level, "base")

    def timing(self, level, mode, corner):
        return os.path.join(self.signoff, level, "timing", mode, corner, "sta.tsv")


# ----------------------------------------------------------------------
# Hand-off LEF
# ----------------------------------------------------------------------
def read_lef(path, macro):
    size = None
    pins = {}
    pin = None
    use = None
    layer = None
    inside = False
    for number_of_line, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.strip()
        where = f"{path}:{number_of_line}"
        if line.startswith("MACRO "):
            inside = line.split()[1] == macro
            continue
        if not inside:
            continue
        if line == f"END {macro}":
            break
        if line.startswith("SIZE "):
            match = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line)
            if not match:
                fail(f"cannot parse '{line}' at {where}")
            size = (Decimal(match.group(1)), Decimal(match.group(2)))
        elif line.startswith("PIN "):
            pin = line.split()[1]
            pins[pin] = {"use": None, "shapes": []}
            layer = None
        elif pin is None:
            continue
        elif line == f"END {pin}":
            if pins[pin]["use"] is None or (pins[pin]["use"] == "SIGNAL" and not pins[pin]["shapes"]):
                fail(f"pin {pin} has no use or no shape at {where}")
            pin = None
        elif line.startswith("USE "):
            pins[pin]["use"] = line.split()[1]
        elif line.startswith("LAYER "):
            layer = line.split()[1]
        elif line.startswith("RECT "):
            match = re.fullmatch(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if not match or layer is None:
                fail(f"cannot parse '{line}' at {where}")
            pins[pin]["shapes"].append((layer, *(Decimal(value) for value in match.groups())))
        elif line.startswith("DIRECTION ") or line in ("PORT", "END"):
            continue
        elif pins[pin]["use"] == "SIGNAL":
            fail(f"cannot parse '{line}' in signal pin {pin} at {where}")
    if size is None:
        fail(f"no SIZE of macro {macro} in {path}")
    signal = {name: pin["shapes"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    if not signal:
        fail(f"no signal pin in macro {macro} of {path}")
    return size, signal


def edge_of(name, shape, size):
    _, x1, y1, x2, y2 = shape
    width, height = size
    edges = []
    if y1 == 0:
        edges.append("South")
    if y2 == height:
        edges.append("North")
    if x1 == 0:
        edges.append("West")
    if x2 == width:
        edges.append("East")
    if len(edges) != 1:
        fail(f"pin {name} lies on {len(edges)} edges of the outline")
    return edges[0]


# Interfaces of the pin table, per port first. A pin name matches the
# first group whose patterns take its bus name and whose exclusions don't.
PIN_GROUPS = [
    ("sw_*_P stream in and sw_ready_P", True, ["sw_*"], ["sw_credit_*", "sw_nak_*"]),
    ("sw_credit_*_P, sw_nak_*_P", True, ["sw_credit_*", "sw_nak_*"], []),
    ("mac_tx_*_P", True, ["mac_tx_*"], []),
    ("mac_rx_*_P, rx_rst_n_P", True, ["mac_rx_*", "rx_rst_n"], []),
    ("tx_clk_P", True, ["tx_clk"], []),
    ("rx_clk_P", True, ["rx_clk"], []),
    ("tx_rst_n_P", True, ["tx_rst_n"], []),
    ("core_clk", False, ["core_clk"], []),
    ("apb_clk", False, ["apb_clk"], []),
    ("apb_p*, core_rst_n, apb_rst_n", False, ["apb_p*", "core_rst_n", "apb_rst_n"], []),
    ("test_mode, scan_en", False, ["test_mode", "scan_en"], []),
    ("scan_in, scan_out", False, ["scan_in", "scan_out"], []),
]

PER_PORT_NAME = re.compile(r"(?P<bus>[a-z][a-z_]*?)_(?P<port>\d+)(\[\d+\])?")
SHARED_NAME = re.compile(r"(?P<bus>[a-z][a-z_]*)(\[\d+\])?")


def pin_group(name):
    for label, per_port, patterns, exclusions in PIN_GROUPS:
        match = (PER_PORT_NAME if per_port else SHARED_NAME).fullmatch(name)
        if not match:
            continue
        bus = match.group("bus")
        if any(fnmatch.fnmatchcase(bus, pattern) for pattern in exclusions):
            continue
        if any(fnmatch.fnmatchcase(bus, pattern) for pattern in patterns):
            return label, int(match.group("port")) if per_port else None
    fail(f"pin {name} of the slice's LEF belongs to no interface of the pin table")


def pin_figures(build):
    pitch = read_lef(build.view(PORT, f"{PORT}.lef"), PORT)[0][0]
    size, pins = read_lef(build.view(SLICE, f"{SLICE}.lef"), SLICE)
    title(f"Pins, hand-off LEF of {SLICE}")
    print(f"{'outline':<22}{size[0]} x {size[1]} um")
    print(f"{'column pitch':<22}{pitch} um (width of the {PORT} LEF)")
    print(f"{'signal pins':<22}{len(pins)}")

    groups = {label: {"edges": set(), "layers": set(), "x": [], "ports": {}} for label, *_ in PIN_GROUPS}
    for name, shapes in pins.items():
        label, port = pin_group(name)
        group = groups[label]
        offset = pitch * port if port is not None else Decimal(0)
        for shape in shapes:
            group["edges"].add(edge_of(name, shape, size))
            group["layers"].add(shape[0])
            group["x"].append(microns((shape[1] + shape[3]) / 2 - offset))
        group["ports"][port] = group["ports"].get(port, 0) + 1

    port_count = int(size[0] / pitch)
    print()
    print(f"{'Pins':<34}{'Edge':<8}{'Layers':<10}{'x (um)':<20}Count")
    for label, per_port, *_ in PIN_GROUPS:
        group = groups[label]
        if not group["x"]:
            fail(f"no pin of interface {label} in the slice's LEF")
        if len(group["edges"]) != 1:
            fail(f"interface {label} lies on edges {sorted(group['edges'])}")
        if per_port:
            counts = set(group["ports"].values())
            if sorted(group["ports"]) != list(range(port_count)) or len(counts) != 1:
                fail(f"interface {label} has pins {group['ports']} over {port_count} ports")
            count = f"{counts.pop()} a port"
        else:
            count = f"{group['ports'][None]}"
        layers = ", ".join(sorted(group["layers"], key=lambda layer: int(layer[1:])))
        print(f"{label:<34}{group['edges'].pop():<8}{layers:<10}"
              f"{span(min(group['x']), max(group['x'])):<20}{count}")
    return port_count


# ----------------------------------------------------------------------
# Sign-off timing tables
# ----------------------------------------------------------------------
def timing_rows(path, kinds):
    rows = {kind: [] for kind in kinds}
    for number_of_line, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] in rows:
            rows[fields[0]].append((fields, f"{path}:{number_of_line}"))
    return rows


def clock_sinks(path):
    sinks = {}
    periods = {}
    rows = timing_rows(path, ["sink", "clock"])
    for fields, where in rows["sink"]:
        if len(fields) != 4:
            fail(f"cannot parse sink line at {where}")
        sinks.setdefault(fields[1], []).append((number(fields[3], where) * 1000, fields[2]))
    for fields, where in rows["clock"]:
        if len(fields) < 3:
            fail(f"cannot parse clock line at {where}")
        periods[fields[1]] = number(fields[2], where)
    if not sinks or not periods:
        fail(f"no clock or sink line in {path}")
    return sinks, periods


def mean(values):
    return sum(value for value, _ in values) / len(values)


def report_figures(build, level):
    path = os.path.join(build.signoff, level, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path}: {error}")
    if "figures" not in report:
        fail(f"no figures in {path}")
    return report["figures"]


def arrivals(build, level, clocks):
    figures = report_figures(build, level)
    table = {}
    for corner in SIGNOFF_CORNERS:
        path = build.timing(level, "func", corner)
        sinks, _ = clock_sinks(path)
        for clock in clocks:
            if clock not in sinks:
                fail(f"no sink of {clock} in {path}")
            value = mean(sinks[clock])
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in figures:
                fail(f"no figure {key} in the {level} sign-off report")
            if abs(value - figures[key] * 1000) > 0.05:
                fail(f"mean arrival of {clock} at {corner} is {value:.2f} ps in {path} "
                     f"and {figures[key] * 1000:.2f} ps in the report")
            table[(clock, corner)] = (value, len(sinks[clock]), max(sinks[clock]))
    return table


# ----------------------------------------------------------------------
# Project clock check
# ----------------------------------------------------------------------
CLOCK_LINE = re.compile(r"(?P<corner>slow|fast) (?P<what>insertion|skew) (?P<name>.+?)\s+"
                        r"(?P<value>-?[\d.]+) ps\s+at most (?P<limit>[\d.]+) ps\s+(?P<verdict>PASS|FAIL)")


def clock_check(build, scope, corner):
    path = os.path.join(build.budgets, f"clock_{scope}-{corner}.log")
    lines = read_text(path).splitlines()
    verdicts = [line for line in lines if line.startswith("CLOCK BUDGET ")]
    if len(verdicts) != 1 or verdicts[0] not in ("CLOCK BUDGET PASS", "CLOCK BUDGET FAIL"):
        fail(f"no verdict line in {path}")
    results = {}
    for index, line in enumerate(lines):
        if not line.startswith(f"{corner} insertion") and not line.startswith(f"{corner} skew"):
            continue
        match = CLOCK_LINE.fullmatch(line.strip())
        if not match:
            fail(f"cannot parse '{line}' in {path}")
        detail = lines[index + 1].strip() if index + 1 < len(lines) and lines[index + 1].startswith("    ") else ""
        results[f"{match.group('what')} {match.group('name')}"] = (
            float(match.group("value")), float(match.group("limit")), match.group("verdict"), detail)
    return results, verdicts[0], path


def needed(results, key, path):
    if key not in results:
        fail(f"no line '{key}' in {path}")
    return results[key]


HIERARCHY_DETAIL = re.compile(r"(\d+) sinks \((\d+) store clock pins\), (-?[\d.]+) ps at (\S+) to "
                              r"(-?[\d.]+) ps at (\S+)")


def clock_figures(build, port_count):
    title("Clocks")
    sinks, periods = clock_sinks(build.timing(SLICE, "func", "SS"))
    for base in ("tx_clk", "rx_clk"):
        values = {periods.get(f"{base}_{port}") for port in range(port_count)}
        if None in values or len(values) != 1:
            fail(f"periods of {base}_P in the slice's sign-off: {sorted(map(str, values))}")
        periods[f"{base}_P"] = values.pop()

    flat = {}
    for corner in ("slow", "fast"):
        flat[corner] = clock_check(build, "flat", corner)
    results, verdict, path = flat["slow"]
    latest_apb = max(sinks.get("apb_clk", [(None, None)]))
    if latest_apb[0] is None:
        fail("no apb_clk sink in the slice's sign-off at SS")
    insertion = {}
    for clock in ("core_clk", "tx_clk_P", "rx_clk_P"):
        value, limit, check, detail = needed(results, f"insertion {clock}, partition registers", path)
        insertion[clock] = f"{value:.1f} ({check}, limit {limit:.0f})"
    insertion["apb_clk"] = f"{latest_apb[0]:.1f} (latest register)"

    table = arrivals(build, SLICE, ["core_clk", "apb_clk"])
    print(f"{'Clock':<11}{'Period (ns)':<13}{'Insertion, SS (ps)':<28}Mean arrival at slice registers, SS/TT/FF (ps)")
    for clock in ("core_clk", "tx_clk_P", "rx_clk_P", "apb_clk"):
        if clock not in periods:
            fail(f"no period of {clock} in the slice's sign-off")
        if clock in ("core_clk", "apb_clk"):
            mean_text = " / ".join(f"{table[(clock, corner)][0]:.1f}" for corner in SIGNOFF_CORNERS)
            mean_text += f"  over {table[(clock, 'SS')][1]} registers"
        else:
            if any(name.startswith(clock[:-1]) for name in sinks):
                fail(f"{clock} reaches a register of the slice's own in sign-off")
            mean_text = "no top register"
        print(f"{clock:<11}{periods[clock]:<13.3f}{insertion[clock]:<28}{mean_text}")

    print()
    print(f"latest apb_clk register at SS   {latest_apb[1]}")
    for corner in ("slow", "fast"):
        results, verdict, path = flat[corner]
        value, limit, check, detail = needed(results, "skew core_clk across the hierarchy", path)
        match = HIERARCHY_DETAIL.fullmatch(detail)
        if not match:
            fail(f"cannot parse '{detail}' under the hierarchy skew in {path}")
        sink_count, stores, early, early_pin, late, late_pin = match.groups()
        print(f"{corner} flat check, {verdict}")
        for clock in ("core_clk", "tx_clk_P", "rx_clk_P"):
            value_in, limit_in, check_in, _ = needed(results, f"insertion {clock}, partition registers", path)
            skew, _, check_skew, _ = needed(results, f"skew {clock} in a partition", path)
            print(f"    {clock:<10} insertion {value_in:6.1f} ps {check_in}, skew in a partition "
                  f"{skew:5.1f} ps {check_skew}")
        print(f"    core skew across the hierarchy {value:.1f} ps (limit {limit:.1f}) {check}, "
              f"{early} ps at {early_pin} to {late} ps at {late_pin}, {sink_count} sinks, {stores} store pins")

    print()
    print(f"{PORT} sign-off, mean arrival from the partition pin, SS/TT/FF (ps)")
    port_table = arrivals(build, PORT, ["core_clk", "tx_clk", "rx_clk"])
    for clock in ("core_clk", "tx_clk", "rx_clk"):
        means = " / ".join(f"{port_table[(clock, corner)][0]:.1f}" for corner in SIGNOFF_CORNERS)
        print(f"    {clock:<10} {means}  over {port_table[(clock, 'SS')][1]} registers")


# ----------------------------------------------------------------------
# Hand-off Liberty
# ----------------------------------------------------------------------
def blocks(text, head, start=0, end=None):
    end = len(text) if end is None else end
    pattern = re.compile(head + r"\s*\{")
    found = []
    for match in pattern.finditer(text, start, end):
        depth = 0
        for brace in re.finditer(r"[{}]", text[match.end() - 1:end]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                found.append((match, match.end(), match.end() - 1 + brace.start()))
                break
        else:
            fail(f"unbalanced braces after '{match.group()}'")
    return found


def liberty_arcs(path, pins=None):
    text = read_text(path)
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        fail(f"time unit of {path} is not 1ps")
    arcs = {}
    for match, start, end in blocks(text, r'\bpin\("([^"]+)"\)'):
        name = match.group(1)
        if pins is not None and name not in pins:
            continue
        for _, arc_start, arc_end in blocks(text, r"\btiming\(\)", start, end):
            body = text[arc_start:arc_end]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            if not kind or (not related and "clock_tree_path" not in kind.group(1)):
                fail(f"timing group of pin {name} without related pin or type in {path}")
            # A clock-to-output arc is written late while the clock is high
            # and early while it is low
            when = re.search(r'when\s*:\s*"(!?)[^"]*"', body)
            kind_name = kind.group(1) + (("/early" if when.group(1) else "/late") if when else "")
            tables = {}
            for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{"
                                     r"[^}]*?values\(([^)]*)\)", body):
                values = [number(value, f"{path}, pin {name}")
                          for row in re.findall(r'"([^"]*)"', table.group(3)) for value in row.split(",")]
                if not values:
                    fail(f"table {table.group(1)} of pin {name} has no values in {path}")
                tables[table.group(1)] = values
            arcs.setdefault(name, []).append((related.group(1) if related else None, kind_name, tables))
    return arcs


RESETS = [("core_rst_n", "core_clk", False), ("tx_rst_n", "tx_clk", True),
          ("rx_rst_n", "rx_clk", True), ("apb_rst_n", "apb_clk", False)]


def reset_figures(build, port_count):
    path = build.view(SLICE, f"{SLICE}_slow.lib")
    title(f"Resets, hand-off Liberty {os.path.basename(path)}")
    names = []
    for reset, _, per_port in RESETS:
        names += [f"{reset}_{port}" for port in range(port_count)] if per_port else [reset]
    arcs = liberty_arcs(path, set(names))
    print(f"{'Reset':<14}{'Clock':<12}{'Recovery, SS (ps)':<32}{'Removal, SS (ps)':<32}Pins")
    for reset, clock, per_port in RESETS:
        pins = [f"{reset}_{port}" for port in range(port_count)] if per_port else [reset]
        checks = {"recovery": [], "removal": []}
        for pin in pins:
            if pin not in arcs:
                fail(f"no timing group of reset pin {pin} in {path}")
            related = f"{clock}_{pin.rsplit('_', 1)[1]}" if per_port else clock
            for check in checks:
                found = [tables for other, kind, tables in arcs[pin]
                         if kind.startswith(check + "_") and other == related]
                if len(found) != 1 or not found[0]:
                    fail(f"reset pin {pin} has {len(found)} {check} groups on {related} in {path}")
                # A table over the pins' slews is read at its first
                # entry, the smallest slew at both pins
                checks[check].append((max(values[0] for values in found[0].values()), pin))
        columns = []
        for check in ("recovery", "removal"):
            largest = max(checks[check])
            low = min(value for value, _ in checks[check])
            text = f"{largest[0]:.1f}"
            if per_port:
                text += f" ({largest[1]}, from {low:.1f})"
            columns.append(text)
        label = f"{reset}_P" if per_port else reset
        related = f"{clock}_P" if per_port else clock
        print(f"{label:<14}{related:<12}{columns[0]:<32}{columns[1]:<32}{len(pins)}")


# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
CHAIN_SUMMARY = re.compile(r"chain (\d+)\s+flops (\d+)\s+lockups (\d+)\s+inversions (\d+)\s+"
                           r"\(scan_out carries scan_in (true|inverted)\)")
CHAIN_ENTRY = re.compile(r"(flop|lockup)\s+(\S+)\s+(\S+)")


def chain_order(path):
    chains = {}
    current = None
    for number_of_line, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.strip()
        where = f"{path}:{number_of_line}"
        if not line or line.startswith("#"):
            continue
        summary = CHAIN_SUMMARY.fullmatch(line)
        if summary:
            index, flops, lockups, inversions = (int(value) for value in summary.groups()[:4])
            chains[index] = {"flops": flops, "lockups": lockups, "inversions": inversions,
                             "entries": [], "from": None, "to": None}
            continue
        start = re.fullmatch(r"chain (\d+) from (\S+)", line)
        if start:
            current = chains.get(int(start.group(1)))
            if current is None:
                fail(f"chain {start.group(1)} has no summary line, at {where}")
            current["from"] = start.group(2)
            continue
        entry = CHAIN_ENTRY.fullmatch(line)
        if entry and current is not None:
            current["entries"].append(entry.groups())
            continue
        end = re.fullmatch(r"to (\S+)", line)
        if end and current is not None:
            current["to"] = end.group(1)
            continue
        fail(f"cannot parse '{line}' at {where}")
    if not chains:
        fail(f"no chain in {path}")
    for index, chain in chains.items():
        flops = sum(1 for kind, *_ in chain["entries"] if kind == "flop")
        lockups = len(chain["entries"]) - flops
        if (flops, lockups) != (chain["flops"], chain["lockups"]) or chain["to"] is None or flops == 0:
            fail(f"chain {index} of {path} lists {flops} flops and {lockups} lockups, "
                 f"its summary {chain['flops']} and {chain['lockups']}")
    return chains


def floorplan_chains(path):
    chains = {}
    text = read_text(path)
    if "FLOORPLAN CHECK PASSED" not in text:
        fail(f"floorplan check did not pass in {path}")
    for line in text.splitlines():
        if line.strip().startswith("chain "):
            match = re.fullmatch(r"chain (\d+): (\d+) flops, (\d+) lockups, to (\S+)", line.strip())
            if not match:
                fail(f"cannot parse '{line.strip()}' in {path}")
            chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if not chains:
        fail(f"no chain line in {path}")
    return chains


def simulation_verdicts(path, count):
    text = read_text(path)
    passed = set()
    for match in re.finditer(r"^SCAN CHAIN (\d+) (PASS|FAIL) compared (\d+) mismatches (\d+)$", text, re.M):
        if match.group(2) == "PASS" and match.group(4) == "0":
            passed.add(int(match.group(1)))
    if passed != set(range(count)):
        fail(f"scan shift simulation in {path} passes chains {sorted(passed)} of {count}")


def partition_instances(path):
    names = re.findall(rf"^\s*{PORT}\s+(\S+)\s*\(", read_text(path), re.M)
    if not names:
        fail(f"no {PORT} instance in {path}")
    return names


def scan_figures(build):
    port = chain_order(os.path.join(build.reports(PORT), "scan_chains.txt"))
    top = chain_order(os.path.join(build.reports(SLICE), "scan_chains.txt"))
    final = floorplan_chains(os.path.join(build.budgets, f"floorplan_{SLICE}.log"))
    instances = partition_instances(build.view(SLICE, f"{SLICE}.v"))
    if sorted(port) != sorted(top) or sorted(top) != sorted(final):
        fail(f"chains differ between the levels: {sorted(port)}, {sorted(top)}, {sorted(final)}")
    simulation_verdicts(os.path.join(build.scan, "port", "sim.log"), len(port))
    simulation_verdicts(os.path.join(build.scan, "slice", "sim.log"), len(top))

    title(f"Scan chains, stitch order of both levels ({len(instances)} partitions a chain)")
    print(f"{'Chain':<7}{'Flip-flops':>11}{'Lockups':>9}  {'scan_out carries':<20}"
          f"{'partition':>10}{'top':>6}  first and last register")
    longest = 0
    for index in sorted(top):
        own = top[index]
        if (own["flops"], own["lockups"]) != final[index]:
            fail(f"chain {index} of the slice: {own['flops']} flops and {own['lockups']} lockups stitched, "
                 f"{final[index]} in the final database's floorplan check")
        if own["from"] != f"{instances[-1]}/scan_out[{index}]":
            fail(f"chain {index} of the slice starts at {own['from']}, not behind {instances[-1]}")
        block = port[index]
        flops = len(instances) * block["flops"] + own["flops"]
        lockups = len(instances) * block["lockups"] + own["lockups"]
        inversions = len(instances) * block["inversions"] + own["inversions"]
        polarity = "scan_in, inverted" if inversions % 2 else "scan_in, true"
        first = block["entries"][0][1]
        last = own["entries"][-1][1]
        longest = max(longest, flops)
        print(f"{index:<7}{flops:>11,}{lockups:>9}  {polarity:<20}{block['flops']:>10}{own['flops']:>6}  "
              f"{first}, {last}")
    print()
    print(f"partition lockups by chain     {', '.join(str(port[index]['lockups']) for index in sorted(port))}")
    print(f"top lockups by chain           {', '.join(str(top[index]['lockups']) for index in sorted(top))}")
    print(f"top flip-flops                 {min(c['flops'] for c in top.values())} to "
          f"{max(c['flops'] for c in top.values())}")
    print(f"shift path                     {longest:,} cycles, {longest / SHIFT_CLOCK_MHZ:.1f} us at "
          f"{SHIFT_CLOCK_MHZ} MHz")
    print("scan shift simulation          every chain PASS at both levels")


# ----------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------
def handoff_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    for corner in CORNERS:
        names += [f"{level}_{corner}.lib", f"{level}_{corner}.spef"]
        names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES]
        names += [f"check_{mode}_{corner}.log" for mode in MODES]
    return names


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def output_spread(build, level):
    arcs = liberty_arcs(build.view(level, f"{level}_slow.lib"))
    widest = None
    for pin, groups in arcs.items():
        for related, kind, tables in groups:
            if kind.endswith("_edge"):
                fail(f"clock-to-output arc of {pin} from {related} in the {level} view is neither late nor early")
            if not kind.endswith("_edge/late"):
                continue
            early_kind = kind.replace("/late", "/early")
            match = [other for other_related, other_kind, other in groups
                     if (other_related, other_kind) == (related, early_kind)]
            if len(match) != 1:
                fail(f"view of {level} has {len(match)} early arcs for {pin} from {related}")
            for table, values in tables.items():
                if table not in match[0] or len(match[0][table]) != len(values):
                    fail(f"early arc of {level} lacks {table} of {pin} from {related}")
                step = max(late_value - early_value for late_value, early_value in zip(values, match[0][table]))
                if widest is None or step > widest[0]:
                    widest = (step, pin)
    if widest is None:
        fail(f"no clock-to-output arc in the {level} views")
    return widest


def view_figures(build):
    title("Hand-off views")
    for level in (PORT, SLICE):
        total = 0
        print(f"{level}")
        for name in handoff_files(level):
            path = build.view(level, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                fail(f"missing or empty hand-off file {path}")
            size = os.path.getsize(path)
            total += size
            if name.startswith("check_"):
                if not re.search(r"^HANDOFF CHECK PASS", read_text(path), re.M):
                    fail(f"no HANDOFF CHECK PASS in {path}")
                if re.search(r"combinational loop", read_text(path)):
                    fail(f"combinational loop reported in {path}")
                continue
            print(f"    {name:<28}{size:>14,} bytes")
        step, pin = output_spread(build, level)
        print(f"    {len(handoff_files(level))} files, {total / 1e6:.1f} MB; six plain sta checks PASS")
        print(f"    late less early arc, clock to output at SS: up to {step:.1f} ps ({pin})")

    netlist = build.view(SLICE, f"{SLICE}.v")
    final = os.path.join(build.results(SLICE), "6_final.v")
    if not os.path.isfile(final):
        fail(f"missing file {final}")
    same = "is" if digest(netlist) == digest(final) else "is not"
    print()
    print(f"{SLICE}.v {same} the flow's 6_final.v that flat timing reads")
    for run in ("func-slow", "func-fast", "shift-slow", "shift-fast"):
        path = os.path.join(build.budgets, f"flat_{run}.log")
        text = read_text(path)
        verdict = re.findall(r"^FLAT TIMING (PASS|FAIL)$", text, re.M)
        annotated = "parasitics: every loaded net annotated" in text
        if len(verdict) != 1:
            fail(f"no verdict line in {path}")
        print(f"    flat timing {run:<11}{verdict[0]}{'' if annotated else ', parasitics incomplete'}")


def main():
    if len(sys.argv) > 2:
        print("usage: integration_figures.py [BUILD]", file=sys.stderr)
        return 2
    root = sys.argv[1] if len(sys.argv) == 2 else os.environ.get("LLR_BUILD")
    if not root:
        print("FAIL: no build folder given (argument or LLR_BUILD)", file=sys.stderr)
        return 1
    try:
        build = Build(os.path.abspath(root))
        print(f"Integration figures of {build.root}")
        port_count = pin_figures(build)
        clock_figures(build, port_count)
        reset_figures(build, port_count)
        scan_figures(build)
        view_figures(build)
    except FigureError as error:
        sys.stdout.flush()
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    print()
    print("INTEGRATION FIGURES COMPLETE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
