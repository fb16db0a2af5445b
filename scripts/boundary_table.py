#!/usr/bin/env python3
# ----------------------------------------------------------------------
# boundary_table.py    Partition boundary slack, views against flat
# ----------------------------------------------------------------------
# Usage: boundary_table.py --views DIR --flat DIR [--grounded DIR] [--signoff DIR] [--aim PS] [--gate]
#
# Each folder holds MODE_CORNER.tsv and MODE_CORNER.log of the sessions of
# boundary_slack.tcl. --signoff names sign-off's timing folder of the same
# slice and views. A positive difference is optimistic in the views.

import argparse
import math
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
HEADER = ["pin", "direction", "setup", "hold", "setup_port", "hold_port"]
CHECKS = (("setup", 0), ("hold", 1))
SIGNOFF_TOLERANCE = 0.05

# Interfaces, each with the views' arc that times its pins, which names
# the cause where they differ, and the clock of the slice port budget at
# its far end
PARTITION = (
    ("sw_* in", r"sw_(valid|sop|eop|bytes|data)", "input", "check arc", "core_clk"),
    ("sw_* out", r"sw_(ready|credit_valid|credit_words|nak_valid|nak_seq)", "output", "clock-to-output arc",
     "core_clk"),
    ("st_* out", r"st_(addr|ce|we)_[01]|st_wdata", "output", "clock-to-output arc", None),
    ("st_rdata", r"st_rdata", "input", "check arc", None),
    ("timer_tick, cfg_*", r"timer_tick|cfg_\w+", "input", "check arc", None),
    ("stat_*", r"stat_\w+", "output", "clock-to-output arc", None),
    ("mac_tx_ready", r"mac_tx_ready", "input", "check arc", "tx_clk"),
    ("mac_tx_* out", r"mac_tx_\w+", "output", "clock-to-output arc", "tx_clk"),
    ("mac_rx_*", r"mac_rx_\w+", "input", "check arc", "rx_clk"),
    ("resets", r"(core|tx|rx)_rst_n", "input", "clock latency in a reset arc", None),
    ("scan_en, test_mode", r"scan_en|test_mode", "input", "check arc", None),
    ("scan_in", r"scan_in", "input", "check arc", None),
    ("scan_out", r"scan_out", "output", "clock-to-output arc", None),
)
SLICE = (
    ("sw_*_P in", r"sw_(valid|sop|eop|bytes|data)_[0-7]", "input", "check arc", "core_clk"),
    ("sw_*_P out", r"sw_(ready|credit_valid|credit_words|nak_valid|nak_seq)_[0-7]", "output", "clock-to-output arc",
     "core_clk"),
    ("mac_tx_ready_P", r"mac_tx_ready_[0-7]", "input", "check arc", "tx_clk"),
    ("mac_tx_*_P out", r"mac_tx_\w+_[0-7]", "output", "clock-to-output arc", "tx_clk"),
    ("mac_rx_*_P", r"mac_rx_\w+_[0-7]", "input", "check arc", "rx_clk"),
    ("apb_p* in", r"apb_p\w+", "input", "slice logic", "apb_clk"),
    ("apb_p* out", r"apb_p\w+", "output", "slice logic", "apb_clk"),
    ("resets", r"(core|apb)_rst_n|(tx|rx)_rst_n_[0-7]", "input", "clock latency in a reset arc", None),
    ("scan_en, test_mode", r"scan_en|test_mode", "input", "check arc", None),
    ("scan_in", r"scan_in", "input", "check arc", "core_clk"),
    ("scan_out", r"scan_out", "output", "clock-to-output arc", "core_clk"),
)
LEVELS = {"partition": PARTITION, "slice": SLICE}

# The shift SDC's names of the same clocks
SHIFT_CLOCKS = {"core_clk": "scan_clk", "apb_clk": "scan_clk_apb"}


def stop(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def slack(text, where):
    if text == "INF":
        return math.inf
    try:
        value = float(text)
    except ValueError:
        stop(f"{where}: {text!r} is not a slack")
    if not math.isfinite(value):
        stop(f"{where}: {text!r} is not a slack")
    return value


# Level, interface, arc and the budget's clock of a pin or port
def interface(name, direction):
    level, pin = ("partition", name.split("/", 1)[1]) if "/" in name else ("slice", name)
    base = pin.split("[")[0]
    for label, pattern, side, arc, clock in LEVELS[level]:
        if side == direction and re.fullmatch(pattern, base):
            if clock in ("tx_clk", "rx_clk"):
                port = re.match(r"u_port_([0-7])/", name) or re.search(r"_([0-7])$", base)
                clock = f"{clock}_{port.group(1)}"
            return level, label, arc, clock
    stop(f"{name} ({direction}) belongs to no interface")


# A budget counts from its reference register's late arrival for setup
# and early arrival for hold, or from the ideal edge where the session
# named no reference. Returns the views less flat that the two sessions'
# references alone give at a pin.
def reference_offset(view_references, flat_references, clock, direction, check):
    if clock is None:
        return 0.0
    view = view_references.get(clock, (None, 0.0, 0.0))
    flat = flat_references.get(clock, (None, 0.0, 0.0))
    column = 2 if check == "setup" else 1
    shift = flat[column] - view[column]
    return shift if (direction == "input") == (check == "setup") else -shift


def read_session(folder, tag):
    path = os.path.join(folder, f"{tag}.tsv")
    log = os.path.join(folder, f"{tag}.log")
    for name in (path, log):
        if not os.path.isfile(name):
            stop(f"missing file {name}")
    with open(path) as handle:
        text = handle.read()
    if not text.endswith("\n"):
        stop(f"{path}: last line is not complete")
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        stop(f"{path}: header is not {HEADER}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path} line {number}"
        if len(fields) != len(HEADER) or fields[1] not in ("input", "output"):
            stop(f"{where}: unparsed line {line!r}")
        name, direction = fields[0], fields[1]
        if name in rows:
            stop(f"{where}: {name} a second time")
        rows[name] = (direction, slack(fields[2], where), slack(fields[3], where), fields[4], fields[5])
    if not rows:
        stop(f"{path}: no rows")

    with open(log) as handle:
        text = handle.read()
    if not re.search(rf"^BOUNDARY DONE {tag}$", text, re.MULTILINE):
        stop(f"{log}: the session did not finish")
    worst = dict(re.findall(r"^worst (max|min) (\S+)$", text, re.MULTILINE))
    if len(worst) != 2:
        stop(f"{log}: no worst slacks")
    references = {}
    for clock, pin, early, late in re.findall(r"^port budget reference (\S+) (\S+) (\S+) (\S+)$", text, re.MULTILINE):
        references[clock] = (pin, slack(early, log), slack(late, log))
    return rows, {side: slack(value, log) for side, value in worst.items()}, references


# Sign-off lists the worst path of each endpoint, in ns. Lines of other
# kinds are not read here.
def read_signoff(folder, mode, corner):
    path = os.path.join(folder, mode, CORNERS[corner], "sta.tsv")
    if not os.path.isfile(path):
        stop(f"missing file {path}")
    endpoints = {}
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {number}"
            if fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    stop(f"{where}: unparsed worst line")
                worst[fields[1]] = 1000 * slack(fields[2], where)
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    stop(f"{where}: unparsed slack line")
                key = (fields[5], fields[1])
                endpoints[key] = min(1000 * slack(fields[4], where), endpoints.get(key, math.inf))
    if len(worst) != 2 or not endpoints:
        stop(f"{path}: no worst slacks or no endpoints")
    return path, endpoints, worst


def text(value):
    if value == math.inf:
        return "INF"
    return f"{value:,.2f}"


def spread(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    if f"{low:+.1f}" == f"{high:+.1f}":
        return f"{low:+.1f}"
    return f"{low:+.1f} to {high:+.1f}"


def print_table(head, rows):
    widths = [max(len(str(row[i])) for row in [head] + rows) for i in range(len(head))]
    for row in [head] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def compare_signoff(signoff, mode, corner, view_rows, view_worst):
    path, endpoints, signoff_worst = read_signoff(signoff, mode, corner)
    compared = {"max": 0, "min": 0}
    largest = {"max": 0.0, "min": 0.0}
    apart = []
    for (endpoint, side), value in sorted(endpoints.items()):
        if endpoint not in view_rows:
            continue
        mine = view_rows[endpoint][1 if side == "max" else 2]
        difference = abs(mine - value) if mine != math.inf else math.inf
        compared[side] += 1
        largest[side] = max(largest[side], difference)
        if difference > SIGNOFF_TOLERANCE:
            apart.append((difference, endpoint, side, value, mine))
    if not compared["max"] or not compared["min"]:
        stop(f"{path}: no setup or no hold endpoint at a partition pin or slice port")
    for side in ("max", "min"):
        if abs(signoff_worst[side] - view_worst[side]) > SIGNOFF_TOLERANCE:
            apart.append((abs(signoff_worst[side] - view_worst[side]), "worst", side,
                          signoff_worst[side], view_worst[side]))
    print(f"  Sign-off against the views session, endpoints at partition pins and slice ports:")
    print(f"    setup {compared['max']} endpoints, largest difference {largest['max']:.4f} ps; "
          f"hold {compared['min']} endpoints, largest difference {largest['min']:.4f} ps")
    print(f"    worst setup {signoff_worst['max']:.2f} against {view_worst['max']:.2f}, "
          f"worst hold {signoff_worst['min']:.2f} against {view_worst['min']:.2f}")
    if apart:
        apart.sort(key=lambda item: (-item[0], item[1]))
        for difference, endpoint, side, value, mine in apart[:5]:
            print(f"    {endpoint} {side}: sign-off {value:.4f}, views {text(mine)}")
        stop(f"{mode}_{corner}: {len(apart)} figures differ from sign-off by more than {SIGNOFF_TOLERANCE} ps")


def compare(views, flat, grounded, signoff, mode, corner, aim, rows_shown, show):
    tag = f"{mode}_{corner}"
    view_rows, view_worst, view_references = read_session(views, tag)
    flat_rows, _, flat_references = read_session(flat, tag)
    only = sorted(set(view_rows) ^ set(flat_rows))
    if only:
        side = "views" if only[0] in view_rows else "flat"
        stop(f"{tag}: pins in one session only ({len(only)}), first {only[0]} ({side})")
    grounded_rows, grounded_references = None, {}
    if grounded and os.path.isfile(os.path.join(grounded, f"{tag}.tsv")):
        grounded_rows, _, grounded_references = read_session(grounded, tag)
        if set(grounded_rows) != set(flat_rows):
            stop(f"{tag}: the flat sessions with and without the ports' coupling time other pins")
    title = f"{mode} mode, {CORNERS[corner]}"
    print(f"\n{title}\n{'=' * len(title)}")

    if signoff is None:
        print("  Sign-off: not compared, no sign-off timing folder given")
    else:
        compare_signoff(signoff, mode, corner, view_rows, view_worst)

    # Port budget references
    print("  Port budget references (clock arrival early, late in ps):")
    for clock in sorted(set(view_references) | set(flat_references)):
        view_ref = view_references.get(clock, ("-", math.nan, math.nan))
        flat_ref = flat_references.get(clock, ("-", math.nan, math.nan))
        same = "same pin" if view_ref[0] == flat_ref[0] else "other pins"
        print(f"    {clock}: views {view_ref[0]} {view_ref[1]:.2f}, {view_ref[2]:.2f}; "
              f"flat {flat_ref[0]} {flat_ref[1]:.2f}, {flat_ref[2]:.2f} ({same})")

    # Per interface
    groups = {}
    for level, interfaces in LEVELS.items():
        for label, _, _, _, _ in interfaces:
            groups[(level, label)] = []
    figures = {check: [] for check, _ in CHECKS}
    for name, (direction, *view) in view_rows.items():
        flat_direction, *flat_slacks = flat_rows[name]
        if flat_direction != direction:
            stop(f"{tag}: {name} is {direction} in the views and {flat_direction} flat")
        level, label, arc, clock = interface(name, direction)
        if mode == "shift" and clock is not None:
            clock = SHIFT_CLOCKS.get(clock) or "scan_clk_" + clock.replace("_clk", "")
        row = {"name": name, "level": level, "arc": arc}
        for check, column in CHECKS:
            first, second = view[column], flat_slacks[column]
            # A scan chain carries a budget only where it runs to a slice port
            if label in ("scan_in", "scan_out") and level == "partition":
                clock = None if view[2 + column] == "-" else "scan_clk" if mode == "shift" else "core_clk"
            offset = reference_offset(view_references, flat_references, clock, direction, check)
            difference = math.inf if math.inf in (first, second) else first - second
            row[check] = (first, second, difference, offset, difference - offset)
            if grounded_rows is not None:
                third = grounded_rows[name][1 + column]
                shift = reference_offset(view_references, grounded_references, clock, direction, check)
                row[check] += (math.inf if math.inf in (first, third) else first - third - shift,)
            if first != math.inf or second != math.inf:
                figures[check].append(row)
        groups[(level, label)].append(row)
    table = []
    for (level, label), members in groups.items():
        if not members:
            continue
        cells = [level, label, len(members)]
        for check, _ in CHECKS:
            timed = [member[check] for member in members if member[check][2] != math.inf]
            one_sided = sum(1 for member in members if member[check][2] == math.inf
                            and (member[check][0], member[check][1]) != (math.inf, math.inf))
            cell = spread([figure[2] for figure in timed])
            if one_sided:
                cell += f" ({one_sided} in one only)"
            cells += [cell, spread([figure[4] for figure in timed])]
            if grounded_rows is not None:
                cells.append(spread([figure[5] for figure in timed if figure[5] != math.inf]))
        for check, _ in CHECKS:
            cells.append(f"{text(min(member[check][0] for member in members))}, "
                         f"{text(min(member[check][1] for member in members))}")
        table.append(cells)
    print("\n  Views less flat over the pins of each interface, and the same less the references' share (ps):")
    head = ["Level", "Interface", "Pins", "Setup", "Less ref.", "Hold", "Less ref.",
            "Worst setup: views, flat", "Worst hold: views, flat"]
    if grounded_rows is not None:
        head[5:5] = ["With ports' coupling"]
        head.insert(8, "With ports' coupling")
    print_table(head, table)

    # Worst partition pins of each check
    summary = []
    for check, _ in CHECKS:
        found = sorted((row for row in figures[check] if row["level"] == "partition"),
                       key=lambda row: (-abs(row[check][2]), row["name"]))
        shown = found[:rows_shown] + [row for row in found[rows_shown:] if show and re.fullmatch(show, row["name"])]
        misses = [row for row in found if abs(row[check][2]) > aim]
        remaining = [row for row in found if abs(row[check][4]) > aim]
        classes = {}
        for row in misses:
            name = cause(row, check, aim)
            classes[name] = classes.get(name, 0) + 1
        timed = [row for row in found if row[check][2] != math.inf]
        worst_remaining = max(timed, key=lambda row: (abs(row[check][4]), row["name"]), default=None)
        summary.append({"tag": tag, "check": check, "timed": len(timed), "one_sided": len(found) - len(timed),
                        "worst": found[0] if found else None, "misses": len(misses),
                        "worst_remaining": worst_remaining, "remaining": len(remaining), "classes": classes})
        print(f"\n  {check}: {len(timed)} partition pins timed in both sessions, {len(found) - len(timed)} in one "
              f"only, {len(misses)} more than {aim:g} ps apart and {len(remaining)} once the references' share is "
              f"taken out; the largest{' and those asked for' if show else ''}:")
        head = ["Pin", "Views", "Flat", "Views less flat", "References", "Remainder"]
        if grounded_rows is not None:
            head.append("With ports' coupling")
        print_table(head + ["Cause"],
                    [[row["name"], text(row[check][0]), text(row[check][1])]
                     + [signed(value) for value in row[check][2:]]
                     + [cause(row, check, aim) if abs(row[check][2]) > aim else "-"] for row in shown])
    return summary


# Cause class of a pin more than the aim apart. The references' share is
# measured; the rest is named by the views' arc that times the pin.
# The flat session with the ports' coupling, where given, measures the
# flat check's own under-load at the partition's port nodes.
def cause(row, check, aim):
    _, _, difference, offset, remainder = row[check][:5]
    if difference == math.inf:
        return "one session only"
    named = []
    if abs(offset) > 0.005:
        named.append("port budget reference")
    if abs(remainder) > aim and len(row[check]) > 5 and row[check][5] != math.inf:
        loaded = row[check][5]
        if abs(loaded) <= aim or abs(remainder - loaded) >= abs(remainder) / 2:
            named.append("flat under-load")
            remainder = loaded
    if abs(remainder) > aim:
        named.append(row["arc"])
    return " and ".join(named)


def signed(value):
    return "INF" if value in (math.inf, -math.inf) or math.isnan(value) else f"{value:+.2f}"


def main():
    parser = argparse.ArgumentParser(description="Partition boundary slack, views against flat")
    parser.add_argument("--views", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--grounded", help="flat sessions with the partition's port coupling kept as ground")
    parser.add_argument("--signoff")
    parser.add_argument("--aim", type=float, default=2.0)
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--show", help="pins listed beyond the largest rows, as a regular expression")
    parser.add_argument("--gate", action="store_true", help="exit 1 where the aim is missed")
    options = parser.parse_args()
    print(f"Partition boundary slack (ps): views {options.views}, flat {options.flat}")
    summary = []
    for mode in MODES:
        for corner in CORNERS:
            summary += compare(options.views, options.flat, options.grounded, options.signoff, mode, corner, options.aim, options.rows, options.show)

    print("\nSummary\n=======")
    rows = []
    for item in summary:
        mode, corner = item["tag"].split("_")
        worst, remaining = item["worst"], item["worst_remaining"]
        check = item["check"]
        rows.append([mode, CORNERS[corner], check, item["timed"], item["one_sided"],
                     "-" if worst is None else f"{abs(worst[check][2]):.2f}", "-" if worst is None else worst["name"],
                     item["misses"], "-" if remaining is None else f"{abs(remaining[check][4]):.2f}",
                     "-" if remaining is None else remaining["name"], item["remaining"],
                     ", ".join(f"{name} {count}" for name, count in sorted(item["classes"].items())) or "-"])
    print_table(["Mode", "Corner", "Check", "Pins", "One only", "Worst |views - flat|", "At pin",
                 f"Over {options.aim:g} ps", "Worst less ref.", "At pin", f"Over {options.aim:g} ps", "Causes"], rows)
    met = all(row[7] == 0 for row in rows)
    print(f"\nBOUNDARY AIM {'PASS' if met else 'FAIL'}: "
          f"{sum(1 for row in rows if row[7] == 0)} of {len(rows)} checks with every partition pin within {options.aim:g} ps")
    if options.gate and not met:
        sys.exit(1)


main()
