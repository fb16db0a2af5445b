#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_trial_tables.py    Trial, stacked and sign-off slacks compared
# ----------------------------------------------------------------------
# Usage: handoff_trial_tables.py OUT SIGNOFF_TIMING
#
# OUT holds the sessions' logs (TAG.log) and tables (TAG_ports.tsv,
# TAG_resets.tsv, TAG_hold_paths.tsv), and SIGNOFF_TIMING is sign-off's
# timing/func folder.

import math
import os
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SESSIONS = ("trial", "stacked")
INTERFACES = (
    ("sw_*_P inputs", r"sw_(valid|sop|eop|bytes|data)_[0-7]", "input"),
    ("sw_*_P outputs", r"sw_(ready|credit_valid|credit_words|nak_valid|nak_seq)_[0-7]", "output"),
    ("mac_tx_ready_P", r"mac_tx_ready_[0-7]", "input"),
    ("mac_tx_*_P outputs", r"mac_tx_\w+_[0-7]", "output"),
    ("mac_rx_*_P", r"mac_rx_\w+_[0-7]", "input"),
    ("apb_p* inputs", r"apb_p\w+", "input"),
    ("apb_p* outputs", r"apb_p\w+", "output"),
    ("scan_in", r"scan_in", "input"),
    ("scan_out", r"scan_out", "output"),
)
RESET_KINDS = (("core_rst_n", r"core_rst_n"), ("tx_rst_n_P", r"tx_rst_n_[0-7]"),
               ("rx_rst_n_P", r"rx_rst_n_[0-7]"), ("apb_rst_n", r"apb_rst_n"))
# Held constant in func by the SDC's case analysis
CONSTANT = ("scan_en", "test_mode")


def stop(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def slack(text, where):
    if text == "INF":
        return math.inf
    try:
        return float(text)
    except ValueError:
        stop(f"{where}: {text!r} is not a slack")


def read_table(path, header):
    if not os.path.isfile(path):
        stop(f"missing file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        stop(f"{path}: header is not {header}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            stop(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
        rows.append(fields)
    if not rows:
        stop(f"{path}: no rows")
    return rows


def interface(name, direction):
    base = name.split("[")[0]
    for label, pattern, side in INTERFACES:
        if side == direction and re.fullmatch(pattern, base):
            return label
    for label, pattern in RESET_KINDS:
        if re.fullmatch(pattern, base):
            return "reset"
    if base in CONSTANT:
        return "constant"
    if re.fullmatch(r"(core|apb)_clk|(tx|rx)_clk_[0-7]", base) and direction == "input":
        return "clock"
    stop(f"port {name} ({direction}) belongs to no interface")


def read_ports(out, tag):
    ports = {}
    for name, direction, setup, hold in read_table(f"{out}/{tag}_ports.tsv", ["port", "direction", "setup", "hold"]):
        where = f"{tag} {name}"
        ports[name] = (interface(name, direction), slack(setup, where), slack(hold, where))
    return ports


# Sign-off lists the worst path of each endpoint. An input's figure is the
# worst of the endpoints whose worst path starts at it, so an input whose
# paths are nowhere an endpoint's worst has no figure here.
def read_signoff(folder, corner):
    path = f"{folder}/{corner}/sta.tsv"
    if not os.path.isfile(path):
        stop(f"missing file {path}")
    ports = {}
    setup = {}
    hold = {}
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output"):
                    stop(f"{path} line {number}: unparsed port line")
                ports[fields[1]] = fields[2]
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    stop(f"{path} line {number}: unparsed worst line")
                worst[fields[1]] = 1000 * slack(fields[2], path)
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    stop(f"{path} line {number}: unparsed slack line")
                value = 1000 * slack(fields[4], path)
                check, endpoint, startpoint = fields[2], fields[5], fields[6]
                if check in ("recovery", "removal"):
                    continue
                table = setup if fields[1] == "max" else hold
                for name in (endpoint, startpoint):
                    if "/" not in name:
                        table[name] = min(value, table.get(name, math.inf))
    if not ports or len(worst) != 2:
        stop(f"{path}: no ports or no worst slacks")
    result = {}
    for name, direction in ports.items():
        result[name] = (interface(name, direction), setup.get(name, math.inf), hold.get(name, math.inf))
    return result, worst


def worst_of(ports, label, column):
    best = (math.inf, "-")
    for name, fields in ports.items():
        if fields[0] == label and fields[column] < best[0]:
            best = (fields[column], name)
    return best


def figure(value):
    if value == math.inf:
        return "-"
    return f"{value:,.1f}"


def spread(first, second, label, column):
    differences = [first[name][column] - second[name][column] for name in first
                   if first[name][0] == label and first[name][column] != math.inf
                   and second[name][column] != math.inf]
    if not differences:
        return "-"
    return f"{min(differences):+.1f} to {max(differences):+.1f}"


def print_table(title, head, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[i])) for row in [head] + rows) for i in range(len(head))]
    for row in [head] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))


def main():
    if len(sys.argv) != 3:
        stop("usage: handoff_trial_tables.py OUT SIGNOFF_TIMING")
    out, signoff_folder = sys.argv[1:]
    data = {}
    for corner in CORNERS:
        for session in SESSIONS:
            data[session, corner] = read_ports(out, f"{session}_{corner}")
    signoff = {}
    signoff_worst = {}
    for corner, kit in CORNERS.items():
        signoff[corner], signoff_worst[corner] = read_signoff(signoff_folder, kit)
    names = set(data["trial", "slow"])
    for key, ports in list(data.items()) + [(("signoff", c), p) for c, p in signoff.items()]:
        extra = set(ports) - names
        if key[0] != "signoff" and set(ports) != names:
            stop(f"{key} times other ports than the trial")
        if key[0] == "signoff" and (any(ports[n][0] != "clock" for n in extra) or names - set(ports)):
            stop(f"sign-off {key[1]} has data ports that the trial lacks")
    labels = [label for label, _, _ in INTERFACES]

    # Sign-off against the session on the partition's views, which are
    # those that sign-off reads
    rows = []
    for label in labels:
        row = [label]
        for corner in ("slow", "fast"):
            for column in (1, 2):
                first = worst_of(signoff[corner], label, column)[0]
                second = worst_of(data["stacked", corner], label, column)[0]
                row.append(f"{figure(first)}, {figure(second)}")
        rows.append(row)
    print_table("Worst slack per interface, sign-off and the stacked session (ps)",
                ["Interface", "Setup SS", "Hold SS", "Setup FF", "Hold FF"], rows)
    for corner in CORNERS:
        log = f"{out}/stacked_{corner}.log"
        if not os.path.isfile(log):
            stop(f"missing file {log}")
        found = re.findall(r"^worst slack (max|min) (-?[0-9.]+)$", open(log).read(), re.MULTILINE)
        if len(found) != 2:
            stop(f"{log}: no worst slacks")
        print(f"  {corner}: sign-off worst setup {signoff_worst[corner]['max']:.2f}, hold "
              f"{signoff_worst[corner]['min']:.2f}; stacked {dict(found)}")
    counts = {label: 0 for label in labels}
    totals = {label: 0 for label in labels}
    for name, fields in data["stacked", "slow"].items():
        if fields[0] in counts:
            totals[fields[0]] += 1
            if signoff["slow"][name][1] != math.inf:
                counts[fields[0]] += 1
    print("  ports with a sign-off setup figure at SS: "
          + ", ".join(f"{label} {counts[label]} of {totals[label]}" for label in labels))
    for corner in CORNERS:
        for column, check in ((1, "setup"), (2, "hold")):
            differences = sorted((abs(signoff[corner][n][column] - f[column]), n)
                                 for n, f in data["stacked", corner].items()
                                 if f[0] in counts and signoff[corner][n][column] != math.inf)
            apart = [f"{n} {d:.2f}" for d, n in differences if d >= 0.05]
            print(f"  {corner} {check}: {len(differences)} ports with a sign-off figure, "
                  f"{len(differences) - len(apart)} within 0.05 ps of the stacked session; apart: {apart}")

    # Sign-off, stacked and trial
    rows = []
    for label in labels:
        setup_port = worst_of(signoff["slow"], label, 1)[1]
        hold_port = worst_of(signoff["fast"], label, 2)[1]
        setup = [worst_of(table, label, 1)[0] for table in
                 (signoff["slow"], data["stacked", "slow"], data["trial", "slow"])]
        hold = [worst_of(table, label, 2)[0] for table in
                (signoff["fast"], data["stacked", "fast"], data["trial", "fast"])]
        rows.append([label, f"{setup_port}, {hold_port}", ", ".join(map(figure, setup)), ", ".join(map(figure, hold))])
    print_table("Worst slack per interface (ps)",
                ["Interface", "Worst ports", "Setup SS: sign-off, stacked, trial", "Hold FF: sign-off, stacked, trial"],
                rows)

    # Trial at every corner
    rows = []
    for label in labels:
        row = [label]
        for corner in CORNERS:
            for column in (1, 2):
                value, name = worst_of(data["trial", corner], label, column)
                row.append(f"{figure(value)} ({name})")
        rows.append(row)
    print_table("Trial, worst slack per interface (ps)",
                ["Interface", "Setup SS", "Hold SS", "Setup TT", "Hold TT", "Setup FF", "Hold FF"], rows)
    unconstrained = [n for n, f in data["trial", "slow"].items() if f[0] in labels and f[1] == math.inf]
    print(f"  unconstrained data ports in the trial: {len(unconstrained)} {sorted(unconstrained)[:12]}")

    # Trial less stacked, every port
    rows = []
    for label in labels:
        rows.append([label] + [spread(data["trial", corner], data["stacked", corner], label, column)
                               for column, corner in ((1, "slow"), (1, "fast"), (2, "slow"), (2, "fast"))])
    print_table("Trial less stacked over every port (ps)", ["Interface", "Setup SS", "Setup FF", "Hold SS", "Hold FF"],
                rows)
    rows = []
    for label in labels:
        rows.append([label] + [spread(data["trial", "typical"], data["stacked", "typical"], label, column)
                               for column in (1, 2)])
    print_table("Trial less stacked over every port, TT (ps)", ["Interface", "Setup TT", "Hold TT"], rows)

    # Trial against sign-off, port by port
    print("\nPorts that fail in the trial, and the other sessions' figures (ps)")
    for corner in CORNERS:
        for column, check in ((1, "setup"), (2, "hold")):
            count = sum(1 for f in data["trial", corner].values() if f[0] in labels and f[column] < 0)
            print(f"  {corner} {check}: {count} ports below 0")
    for corner in CORNERS:
        for column, check in ((1, "setup"), (2, "hold")):
            failing = sorted((f[column], n) for n, f in data["trial", corner].items()
                             if f[0] in labels and f[column] < 0)
            if failing:
                groups = {}
                for value, name in failing:
                    groups.setdefault(data["trial", corner][name][0], []).append((value, name))
                for label, ports in groups.items():
                    value, name = ports[0]
                    print(f"  {corner} {check} {label}: {len(ports)} ports, worst {name} trial {value:.1f}, "
                          f"stacked {data['stacked', corner][name][column]:.1f}, "
                          f"sign-off {figure(signoff[corner][name][column])}")
    for corner in CORNERS:
        rows = []
        for label in labels:
            row = [label]
            for column in (1, 2):
                value = worst_of(data["trial", corner], label, column)[0]
                reference = worst_of(signoff[corner], label, column)[0]
                row.append(f"{value - reference:+.1f}")
            rows.append(row)
        print_table(f"Trial less sign-off, worst per interface, {corner} (ps)", ["Interface", "Setup", "Hold"], rows)

    # Resets
    rows = []
    for label, pattern in RESET_KINDS:
        row = [label]
        for corner in ("slow", "fast"):
            for column in (2, 3):
                values = []
                for session in ("stacked", "trial"):
                    table = read_table(f"{out}/{session}_{corner}_resets.tsv", ["port", "clock", "recovery", "removal"])
                    picked = [slack(r[column], r[0]) for r in table if re.fullmatch(pattern, r[0])]
                    if not picked:
                        stop(f"no reset {label} in {session} {corner}")
                    values.append(min(picked))
                row.append(f"{values[0]:,.1f}, {values[1]:,.1f} ({values[1] - values[0]:+.1f})")
        rows.append(row)
    print_table("Resets, worst over the ports of each kind: stacked, trial (trial less stacked) (ps)",
                ["Reset", "Recovery SS", "Removal SS", "Recovery FF", "Removal FF"], rows)

    # Hold behind the partitions' outputs
    for corner in CORNERS:
        print(f"\nHold, {corner}")
        for session in ("stacked",):
            table = read_table(f"{out}/{session}_{corner}_hold_paths.tsv",
                               ["slack", "endpoint", "startpoint", "start_clock"])
            paths = sorted((slack(r[0], r[1]), r[1], r[2], r[3]) for r in table)
            print(f"  {session}: worst {paths[0][0]:.2f} at {paths[0][1]} from {paths[0][2]} ({paths[0][3]})")
            table = read_table(f"{out}/{session}_{corner}_hold_blocks.tsv",
                               ["slack", "endpoint", "startpoint", "start_clock"])
            paths = sorted((slack(r[0], r[1]), r[1], r[2], r[3]) for r in table)
            snapshot = [p for p in paths if p[1].startswith("u_status_sync.snapshot")]
            print(f"  {session}: from the partitions, {len(paths)} endpoints, {sum(1 for p in paths if p[0] < 0)} "
                  f"below 0, worst {paths[0][0]:.2f} at {paths[0][1]} from {paths[0][2]}")
            if snapshot:
                print(f"  {session}: snapshot registers, {len(snapshot)} endpoints, worst {snapshot[0][0]:.2f} at "
                      f"{snapshot[0][1]} from {snapshot[0][2]}")


main()
