#!/usr/bin/env python3
# ----------------------------------------------------------------------
# shift_view_arc.py    Copy of a view with one pin's late arcs shifted
# ----------------------------------------------------------------------
# Usage: shift_view_arc.py VIEW COPY --pin NAME --ps DELAY

import argparse
import os
import re
import sys


def stop(text):
    print(f"FAIL: {text}")
    sys.exit(1)


# Index just past the brace that closes the group opened at start
def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    stop("unbalanced braces")


def shift_values(body, delay):
    def shifted(match):
        numbers = [float(value) + delay for value in re.findall(r"[-+0-9.eE]+", match.group(1))]
        return f'"{", ".join(f"{value:.5f}" for value in numbers)}"'
    return re.sub(r'"([^"]*)"', shifted, body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--ps", type=float, required=True)
    options = parser.parse_args()
    if not os.path.isfile(options.view):
        stop(f"missing file {options.view}")
    with open(options.view) as handle:
        text = handle.read()

    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        stop(f"{options.view}: no time unit of 1ps or 1ns")
    delay = options.ps if unit.group(1) == "ps" else options.ps / 1000

    pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(options.pin)}"?\s*\)\s*\{{', text)
    if not pin:
        stop(f"{options.view}: no pin {options.pin}")
    pin_start, pin_end = pin.end() - 1, group_end(text, pin.end() - 1)
    body = text[pin_start:pin_end]

    # Late arcs carry a when condition on the clock's high level
    pieces = []
    last = 0
    tables = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        start = timing.end() - 1
        end = group_end(body, start)
        group = body[start:end]
        when = re.search(r'when\s*:\s*"([^"]*)"', group)
        if not when or when.group(1).startswith("!"):
            continue
        for table in re.finditer(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{", group):
            table_start = table.end() - 1
            table_end = group_end(group, table_start)
            values = re.search(r"values\s*\((.*?)\)\s*;", group[table_start:table_end], re.DOTALL)
            if not values:
                stop(f"{options.view}: table {table.group(1)} of {options.pin} has no values")
            begin = start + table_start + values.start(1)
            pieces.append(body[last:begin])
            pieces.append(shift_values(values.group(1), delay))
            last = start + table_start + values.end(1)
            tables += 1
    if tables == 0:
        stop(f"{options.view}: pin {options.pin} has no late clock-to-output table")
    pieces.append(body[last:])

    os.makedirs(os.path.dirname(os.path.abspath(options.copy)), exist_ok=True)
    with open(options.copy, "w") as handle:
        handle.write(text[:pin_start] + "".join(pieces) + text[pin_end:])
    print(f"{options.copy}: {tables} late tables of {options.pin} {options.ps:+g} ps")


main()
