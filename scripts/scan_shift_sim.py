#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift_sim.py    Scan shift simulation of a layout netlist
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR   = FLOW_HOME / "platforms/asap7/lib/NLDM"

CHAINS          = 8
LIB_GROUPS      = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
VT_OF_SUFFIX    = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLOCK_PORT      = re.compile(r"(^|_)clk(_\d+)?$")
RESET_PORT      = re.compile(r"rst_n(_\d+)?$")
FIRST_STAGE     = re.compile(r"\.stage_first")
SCAN_FLOP       = re.compile(r"^SDFH")
LOCKUP_LATCH    = re.compile(r"^DLL")
BUFFER_CELL     = re.compile(r"^(BUF|HB)")
INVERTER_CELL   = re.compile(r"^INV")
CLOCK_GATE_CELL = re.compile(r"^ICG")
PROJECT_MODELS  = {"fakeram7_256x256": ROOT / "tb/fakeram7_256x256.sv"}
GATE_MODEL      = ROOT / "tb/cells/ICGx1_ASAP7_75t_R.v"
BENCH           = ROOT / "tb/scan_shift_tb.sv"


class CheckError(Exception):
    pass


# ======================================================================
# Netlist reader
# ======================================================================
# Reads the structural Verilog that OpenROAD writes: declarations,
# assigns and cell instances with named connections. Anything else is
# an error, so a netlist the check does not understand never passes.

TOKEN = re.compile(r"""
    (?P<space>[ \t\r]+)
  | (?P<newline>\n)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\[^ \t\r\n]+)
  | (?P<number>\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
  | (?P<bad>.)
""", re.VERBOSE | re.DOTALL)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.direction = {}
        self.width     = {}
        self.instances = []
        self.assigns   = []


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}


def tokenize(path):
    text = path.read_text()
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "newline":
            line += 1
        elif kind == "comment":
            line += value.count("\n")
        elif kind == "bad":
            raise CheckError(f"unparsed netlist line {path}:{line}: unexpected '{value}'")
        elif kind != "space":
            tokens.append((kind, value, line))
    return tokens


class Parser:
    def __init__(self, path):
        self.path   = path
        self.tokens = tokenize(path)
        self.index  = 0

    def fail(self, what):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        raise CheckError(f"unparsed netlist line {self.path}:{line}: {what}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        kind, value, _ = self.take()
        if kind not in ("name", "escaped") or value in KEYWORDS:
            self.index -= 1
            self.fail(f"expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value, _ = self.take()
        if kind != "number" or not value.isdigit():
            self.index -= 1
            self.fail(f"expected an integer, found '{value}'")
        return int(value)

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        self.take("(")
        if self.peek()[1] != ")":
            module.ports.append(self.identifier())
            while self.peek()[1] == ",":
                self.take(",")
                module.ports.append(self.identifier())
        self.take(")")
        self.take(";")

        while True:
            kind, value, line = self.peek()
            if value == "endmodule" and kind == "name":
                self.take()
                break
            if value in ("input", "output", "inout", "wire") and kind == "name":
                self.declaration(module)
            elif value == "assign" and kind == "name":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    self.fail("assign widths differ")
                module.assigns.extend(zip(target, source))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail(f"unexpected '{value}'")
        return module

    def declaration(self, module):
        keyword = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bits = (msb, lsb)
        names = [self.identifier()]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.identifier())
        self.take(";")
        for name in names:
            module.width[name] = bits
            if keyword != "wire":
                module.direction[name] = keyword

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            match = re.fullmatch(r"(\d+)'b([01]+)", value)
            if not match or len(match.group(2)) != int(match.group(1)):
                self.fail(f"unsupported constant {value}")
            return [f"1'b{bit}" for bit in match.group(2)]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
            step = -1 if high >= low else 1
            return [bit_name(name, bit) for bit in range(high, low + step, step)]
        return port_bits(module, name)

    def instance(self, module):
        line = self.peek()[2]
        cell = self.identifier()
        instance = Instance(cell, self.identifier(), line)
        self.take("(")
        while self.peek()[1] == ".":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = []
            if self.peek()[1] != ")":
                bits = self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


# An escaped name keeps its backslash, and a bit of an escaped bus is
# written with a space before the index, as Verilog requires.
def bit_name(name, index):
    if name.startswith("\\"):
        return f"{name} [{index}]"
    return f"{name}[{index}]"


def port_bits(module, name):
    bits = module.width.get(name)
    if bits is None:
        return [name]
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [bit_name(name, bit) for bit in range(msb, lsb + step, step)]


def verilog_bit(bit):
    if bit.startswith("\\") and " [" not in bit:
        return bit + " "
    return bit


def bare(name):
    return name[1:] if name.startswith("\\") else name


# ======================================================================
# Cell models
# ======================================================================
# Functional models of the kit's cells come from its Liberty files by
# Yosys read_liberty. The clock gate has a state table that Yosys does
# not model, so every ICG drive takes the project's behavioural gate.

def liberty_files(cells, out_dir):
    suffixes = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
        if match:
            suffixes.add(match.group(1))
    files = []
    lib_out = out_dir.parent / "lib"
    lib_out.mkdir(parents=True, exist_ok=True)
    for suffix in sorted(suffixes):
        vt = VT_OF_SUFFIX.get(suffix)
        if vt is None:
            raise CheckError(f"no threshold voltage known for cell suffix _{suffix}")
        for group in LIB_GROUPS:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {vt} TT Liberty file in {LIB_DIR}, found {len(found)}")
            source = found[0]
            if source.suffix == ".gz":
                target = lib_out / source.stem
                if not target.exists() or target.stat().st_mtime < source.stat().st_mtime:
                    with open(target, "wb") as handle:
                        subprocess.run(["gunzip", "-c", str(source)], stdout=handle, check=True)
                files.append(target)
            else:
                files.append(source)
    return files


def cell_models(cells, out_dir):
    library_cells = sorted(cell for cell in cells if cell not in PROJECT_MODELS)
    gates = [cell for cell in library_cells if CLOCK_GATE_CELL.match(cell)]
    kit_cells = [cell for cell in library_cells if cell not in gates]

    script = out_dir / "cells.ys"
    models = out_dir / "cells.v"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files(cells, out_dir)]
    lines.append("select " + " ".join(kit_cells))

    # Drops the second state bit that the Liberty ff groups carry, which
    # nothing reads but which costs Verilator time on every flop
    lines.append("opt -full")
    lines.append("opt_clean -purge")
    lines.append(f"write_verilog -noattr -selected {models}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", str(out_dir / "cells.log"), str(script)], "yosys cell models")

    sources = [models]
    gate_text = GATE_MODEL.read_text()
    for gate in gates:
        if gate == GATE_MODEL.stem:
            sources.append(GATE_MODEL)
            continue
        renamed = out_dir / f"{gate}.v"
        renamed.write_text(gate_text.replace(GATE_MODEL.stem, gate))
        sources.append(renamed)
    sources.extend(PROJECT_MODELS[cell] for cell in sorted(cells) if cell in PROJECT_MODELS)
    return sources


def pin_directions(sources):
    directions = {}
    module = None
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")
    for source in sources:
        for line in source.read_text().splitlines():
            start = re.match(r"\s*module\s+(\w+)", line)
            if start:
                module = start.group(1)
                directions[module] = {}
                continue
            if module is None or line.lstrip().startswith("//"):
                continue
            for match in declaration.finditer(line):
                directions[module][match.group(2)] = match.group(1)
    return directions


# ======================================================================
# Chain trace
# ======================================================================
# Walks each chain from scan_out back to scan_in, through buffers and
# inverters, and into the partition's own chain where the slice chain
# passes through an llr_port instance.

class Connectivity:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.parent = {}
        for target, source in module.assigns:
            self.join(target, source)

        self.driver = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in port_bits(module, port):
                    self.drive(self.find(bit), ("port", bit))

        for instance in module.instances:
            if instance.cell in blocks:
                block = blocks[instance.cell]
                pins = {pin: block.direction.get(pin) for pin in block.ports}
            elif instance.cell in directions:
                pins = directions[instance.cell]
            else:
                raise CheckError(f"no model for cell {instance.cell} ({bare(instance.name)})")
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise CheckError(f"cell {instance.cell} has no pin {pin} ({bare(instance.name)})")
                if pins[pin] != "output":
                    continue
                if instance.cell in blocks:
                    names = port_bits(blocks[instance.cell], pin)
                    if len(names) != len(bits):
                        raise CheckError(f"pin {pin} of {bare(instance.name)} has {len(bits)} bits")
                else:
                    names = [pin]
                for name, bit in zip(names, bits):
                    self.drive(self.find(bit), (instance, name))

    def find(self, bit):
        path = []
        while bit in self.parent:
            path.append(bit)
            bit = self.parent[bit]
        for step in path:
            self.parent[step] = bit
        return bit

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first

    def drive(self, net, source):
        if net in self.driver:
            raise CheckError(f"net {bare(net)} has two drivers")
        self.driver[net] = source


class Chain:
    def __init__(self, index):
        self.index     = index
        self.start     = None
        self.flops     = 0
        self.own_flops = 0
        self.lockups   = 0
        self.own_locks = 0
        self.inverters = 0
        self.last_flop = None
        self.members   = []
        self.faults    = []

    @property
    def inverted(self):
        return (self.flops + self.inverters) % 2 == 1


def pin_bit(instance, pin, block=None, name=None):
    bits = instance.pins.get(pin)
    if not bits:
        return None
    if block is None:
        return bits[0]
    return bits[port_bits(block, pin).index(name)]


def trace_chain(connectivity, index, blocks, block_chains):
    module = connectivity.module
    chain = Chain(index)
    net = f"scan_out[{index}]"
    for _ in range(10 * len(module.instances) + 10):
        root = connectivity.find(net)
        if root.startswith("1'b"):
            chain.faults.append(f"tied to constant {root[-1]} after {chain.flops} flops from scan_out")
            return chain
        source = connectivity.driver.get(root)
        if source is None:
            chain.faults.append(f"net {bare(root)} is undriven after {chain.flops} flops from scan_out")
            return chain
        instance, pin = source
        if instance == "port":
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if not match:
                chain.faults.append(f"starts at port {pin}")
            else:
                chain.start = int(match.group(1))
                if chain.start != index:
                    chain.faults.append(f"starts at scan_in[{chain.start}]")
            return chain

        cell = instance.cell
        if SCAN_FLOP.match(cell) and pin == "QN":
            chain.flops += 1
            chain.own_flops += 1
            chain.members.append(bare(instance.name))
            if chain.last_flop is None:
                chain.last_flop = bare(instance.name)
            net = pin_bit(instance, "SI")
        elif LOCKUP_LATCH.match(cell) and pin == "Q":
            chain.lockups += 1
            chain.own_locks += 1
            net = pin_bit(instance, "D")
        elif BUFFER_CELL.match(cell) and pin == "Y":
            net = pin_bit(instance, "A")
        elif INVERTER_CELL.match(cell) and pin == "Y":
            chain.inverters += 1
            net = pin_bit(instance, "A")
        elif cell in blocks and re.fullmatch(r"scan_out\[\d+\]", pin):
            inner = block_chains[cell][int(re.search(r"\d+", pin).group())]
            if inner.faults or inner.start is None:
                chain.faults.append(f"runs through broken chain {inner.index} of {bare(instance.name)}")
                return chain
            chain.flops += inner.flops
            chain.lockups += inner.lockups
            chain.inverters += inner.inverters
            if chain.last_flop is None:
                chain.last_flop = f"{bare(instance.name)}/{inner.last_flop}"
            net = pin_bit(instance, "scan_in", blocks[cell], f"scan_in[{inner.start}]")
        else:
            chain.faults.append(f"driven by {cell} {bare(instance.name)}/{pin} after {chain.flops} flops")
            return chain
        if net is None:
            chain.faults.append(f"open input after {chain.flops} flops from scan_out")
            return chain
    chain.faults.append("does not reach a scan input (loop)")
    return chain


def trace_module(module, directions, blocks, block_chains):
    connectivity = Connectivity(module, directions, blocks)
    chains = [trace_chain(connectivity, index, blocks, block_chains) for index in range(CHAINS)]

    # Scan flops off every chain
    chained = set()
    for chain in chains:
        chained.update(chain.members)
    loose = [bare(instance.name) for instance in module.instances
             if SCAN_FLOP.match(instance.cell) and bare(instance.name) not in chained]
    return chains, loose, connectivity


# ======================================================================
# Scan sub-netlist of a hardened block
# ======================================================================
# At the slice the partition is simulated as the part of its netlist that
# can reach scan_out while scan_en is 1, because Verilator takes minutes
# over the whole one: the scan flops, lockups, scan path, clock tree and
# scan enable tree. D of a scan flop and ENA of a clock gate are left
# open only where their SE is fed from the scan_en port through buffers.
# Any other SE keeps its whole fan-in. The partition's own check
# simulates its netlist whole.

SKIPPED_UNDER_SCAN = {"D": SCAN_FLOP, "ENA": CLOCK_GATE_CELL}


def scan_enable_nets(connectivity):
    found = set()
    for root, source in connectivity.driver.items():
        if source == ("port", "scan_en"):
            found.add(root)
    grown = True
    while grown:
        grown = False
        for instance in connectivity.module.instances:
            if not BUFFER_CELL.match(instance.cell):
                continue
            source = instance.pins.get("A")
            target = instance.pins.get("Y")
            if source and target and connectivity.find(source[0]) in found:
                root = connectivity.find(target[0])
                if root not in found:
                    found.add(root)
                    grown = True
    return found


def scan_subnetlist(module, connectivity, directions, path):
    enable = scan_enable_nets(connectivity)
    needed = [connectivity.find(bit) for bit in port_bits(module, "scan_out")]
    seen = set(needed)
    kept = set()
    while needed:
        source = connectivity.driver.get(needed.pop())
        if source is None or source[0] == "port":
            continue
        instance = source[0]
        if id(instance) in kept:
            continue
        kept.add(id(instance))
        under_scan = connectivity.find(instance.pins["SE"][0]) in enable if instance.pins.get("SE") else False
        for pin, bits in instance.pins.items():
            if directions[instance.cell].get(pin) != "input":
                continue
            skipped = SKIPPED_UNDER_SCAN.get(pin)
            if under_scan and skipped is not None and skipped.match(instance.cell):
                continue
            for bit in bits:
                root = connectivity.find(bit)
                if root not in seen:
                    seen.add(root)
                    needed.append(root)

    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    for name, bits in module.width.items():
        keyword = module.direction.get(name, "wire")
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f" {keyword}{width} {verilog_bit(name)};")
    for target, source in module.assigns:
        lines.append(f" assign {verilog_bit(target)} = {verilog_bit(source)};")
    for instance in module.instances:
        if id(instance) not in kept:
            continue
        under_scan = connectivity.find(instance.pins["SE"][0]) in enable if instance.pins.get("SE") else False
        pins = []
        for pin, bits in instance.pins.items():
            skipped = SKIPPED_UNDER_SCAN.get(pin)
            if under_scan and skipped is not None and skipped.match(instance.cell):
                pins.append(f".{pin}()")
            elif len(bits) == 1:
                pins.append(f".{pin}({verilog_bit(bits[0])})")
            else:
                pins.append(f".{pin}({{{', '.join(verilog_bit(bit) for bit in bits)}}})")
        lines.append(f" {instance.cell} {verilog_bit(instance.name)} ({', '.join(pins)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return len(kept)


# ======================================================================
# Order file
# ======================================================================

def read_order(path):
    if path is None:
        return None
    if not path.exists():
        raise CheckError(f"missing order file {path}")
    counts = {}
    for line in path.read_text().splitlines():
        match = re.match(r"chain (\d+)\s+flops (\d+)\s+lockups (\d+)", line)
        if match:
            counts[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if sorted(counts) != list(range(CHAINS)):
        raise CheckError(f"order file {path} does not list chains 0 to {CHAINS - 1}")
    return counts


# ======================================================================
# Simulation
# ======================================================================

def run(command, what, log=None, timeout=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{what}: {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what}: timed out after {timeout} s")
    if log is not None:
        log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-20:])
        raise CheckError(f"{what} failed (exit {result.returncode}):\n{tail}")
    return result.stdout


def dut_instance(module, out_dir):
    lines = [f"  {module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if direction == "inout" or direction is None:
            raise CheckError(f"port {port} of {module.name} is {direction or 'undeclared'}")
        if port in ("scan_in", "scan_out", "scan_en", "test_mode"):
            connections.append(f"    .{port}({port})")
        elif direction == "output":
            connections.append(f"    .{port}()")
        elif CLOCK_PORT.search(port):
            connections.append(f"    .{port}(scan_clk)")
        elif RESET_PORT.search(port):
            connections.append(f"    .{port}(scan_rst_n)")
        else:
            connections.append(f"    .{port}('0)")
    lines.append(",\n".join(connections))
    lines.append("  );")
    (out_dir / "scan_shift_dut.svh").write_text("\n".join(lines) + "\n")
    return [port for port in module.ports if module.direction.get(port) == "input" and CLOCK_PORT.search(port)]


def simulate(simulator, sources, out_dir, chains, pattern, seed, jobs, blocks):
    plusargs = [f"+pattern={pattern}", f"+seed={seed}"]
    for chain in chains:
        plusargs.append(f"+length_{chain.index}={chain.expected_length}")
        plusargs.append(f"+inverted_{chain.index}={int(chain.expected_inverted)}")

    started = time.monotonic()
    if simulator == "verilator":
        build = out_dir / "verilator"
        shutil.rmtree(build, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_shift_tb",
                   "--Mdir", str(build), "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH",
                   "-CFLAGS", "-O0", f"-I{out_dir}"]

        # Each hardened block is verilated once, not once per copy
        if blocks:
            config = out_dir / "blocks.vlt"
            config.write_text("`verilator_config\n" +
                              "".join(f'hier_block -module "{name}"\n' for name in sorted(blocks)))
            command += ["--hierarchical", str(config)]
        command += [str(BENCH)] + [str(source) for source in sources]
        run(command, "verilator build", out_dir / "build.log", timeout=1800)
        compiled = time.monotonic()
        binary = [str(build / "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    else:
        image = out_dir / "scan_shift.vvp"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", f"-I{out_dir}",
                   str(BENCH)] + [str(source) for source in sources]
        run(command, "iverilog build", out_dir / "build.log", timeout=1800)
        compiled = time.monotonic()
        binary = ["vvp", "-n", str(image)]
    output = run(binary + plusargs, "simulation", out_dir / "sim.log", timeout=3600)
    finished = time.monotonic()
    return output, compiled - started, finished - compiled


# ======================================================================
# Main
# ======================================================================

def verilog_netlist(path, out_dir):
    if not path.exists():
        raise CheckError(f"missing netlist {path}")
    if path.suffix != ".odb":
        return path
    verilog = out_dir / f"{path.resolve().parent.parent.name}_{path.stem}.v"
    stamp = f"{path.resolve()} {path.stat().st_mtime_ns}"
    marker = verilog.with_suffix(".source")
    if verilog.exists() and marker.exists() and marker.read_text() == stamp:
        return verilog
    environment = dict(os.environ, LLR_NETLIST_ODB=str(path), LLR_NETLIST_OUT=str(verilog))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                             str(ROOT / "scripts/scan_write_netlist.tcl")],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not verilog.exists():
        raise CheckError(f"openroad could not write a netlist from {path}")
    marker.write_text(stamp)
    return verilog


def check(args):
    out_dir = args.out.resolve()
    out_dir.mkdir(parents=True, exist_ok=True)

    # Netlists, written from a database where one is given
    netlists = [args.netlist] + ([args.block_netlist] if args.block_netlist else [])
    readable = [verilog_netlist(path, out_dir) for path in netlists]
    print(f"netlist        {readable[0]}")
    if len(readable) > 1:
        print(f"block netlist  {readable[1]}")

    # Parse
    modules = {}
    for path in readable:
        for name, module in Parser(path).modules().items():
            if name in modules:
                raise CheckError(f"module {name} defined twice")
            modules[name] = module
    if args.top not in modules:
        raise CheckError(f"top module {args.top} not found")
    top = modules[args.top]
    blocks = {name: module for name, module in modules.items() if name != args.top}

    cells = set()
    for module in modules.values():
        cells.update(instance.cell for instance in module.instances if instance.cell not in modules)
    sources = cell_models(cells, out_dir)
    directions = pin_directions(sources)
    missing = sorted(cell for cell in cells if cell not in directions)
    if missing:
        raise CheckError("no model for cells " + " ".join(missing))

    # Trace
    block_chains = {}
    block_loose = {}
    block_models = []
    for name, block in blocks.items():
        used = any(instance.cell == name for instance in top.instances)
        if not used:
            raise CheckError(f"module {name} is not instantiated in {args.top}")
        block_chains[name], block_loose[name], connectivity = trace_module(block, directions, {}, {})
        for chain in block_chains[name]:
            if chain.faults:
                raise CheckError(f"chain {chain.index} of {name} is broken: {'; '.join(chain.faults)}")
        model = out_dir / f"{name}_scan.v"
        kept = scan_subnetlist(block, connectivity, directions, model)
        block_models.append(model)
        print(f"block model    {name} as its scan sub-netlist, {kept} of {len(block.instances)} cells")
    chains, loose, _ = trace_module(top, directions, blocks, block_chains)

    order = read_order(args.order)
    block_order = read_order(args.block_order)
    for name, inner_chains in block_chains.items():
        if block_order is None:
            continue
        for chain in inner_chains:
            if block_order[chain.index] != (chain.flops, chain.lockups):
                raise CheckError(f"chain {chain.index} of {name}: {chain.flops} flops and {chain.lockups} "
                                 f"lockups, order file {block_order[chain.index]}")

    for chain in chains:
        chain.expected_length = chain.flops
        chain.expected_inverted = chain.inverted
        if order is not None:
            order_flops, order_lockups = order[chain.index]
            if chain.faults:
                inner = sum(sum(instance.cell == name for instance in top.instances) *
                            block_chains[name][chain.index].flops for name in blocks)
                chain.expected_length = order_flops + inner
                chain.expected_inverted = chain.expected_length % 2 == 1
            elif (chain.own_flops, chain.own_locks) != (order_flops, order_lockups):
                chain.faults.append(f"order file gives {order_flops} flops and {order_lockups} lockups")
        if chain.last_flop and FIRST_STAGE.search(chain.last_flop):
            chain.faults.append(f"ends on synchronizer stage {chain.last_flop}")
        if chain.expected_length < 1:
            chain.expected_length = 1

    # Simulate
    clocks = dut_instance(top, out_dir)
    print(f"clock ports    {' '.join(clocks)} on one 100 MHz test clock")
    sources = sources + readable[:1] + block_models
    output, build_seconds, run_seconds = simulate(args.simulator, sources, out_dir, chains, args.pattern,
                                                  args.seed, args.jobs, blocks)
    results = {}
    for line in output.splitlines():
        match = re.match(r"SCAN CHAIN (\d+) (PASS|FAIL) compared (\d+) mismatches (\d+)(.*)", line)
        if match:
            results[int(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                            match.group(5).strip())
    if sorted(results) != list(range(CHAINS)):
        raise CheckError("the bench did not report every chain, see " + str(out_dir / "sim.log"))

    # Report
    print(f"simulator      {args.simulator}, build {build_seconds:.1f} s, shift {run_seconds:.1f} s")
    if loose:
        print(f"scan flops on no chain: {len(loose)}, first {loose[0]}")
    for name, names in block_loose.items():
        if names:
            print(f"scan flops on no chain in {name}: {len(names)}, first {names[0]}")
    print()
    print(f"{'chain':<7}{'length':>8}{'lockups':>9}  {'scan_out':<10}{'compared':>10}{'mismatches':>12}  result")
    failed = 0
    for chain in chains:
        verdict, compared, mismatches, detail = results[chain.index]
        faults = list(chain.faults)
        if verdict != "PASS":
            faults.append("simulation: " + (detail or "no result"))
        result = "PASS" if not faults else "FAIL"
        failed += result == "FAIL"
        polarity = "inverted" if chain.expected_inverted else "true"
        print(f"{chain.index:<7}{chain.expected_length:>8}{chain.lockups:>9}  {polarity:<10}{compared:>10}"
              f"{mismatches:>12}  {result}")
        for fault in faults:
            print(f"       chain {chain.index}: {fault}")
    print()
    # Flops behind a cut are off every chain too, and are counted only
    # when every chain reaches its scan input
    unchained = len(loose) + sum(len(names) for names in block_loose.values())
    if unchained and all(chain.start is not None for chain in chains):
        print(f"SCAN SHIFT FAIL: {failed} chains, {unchained} scan flops on no chain")
        return 1
    if failed:
        print(f"SCAN SHIFT FAIL: {failed} chains")
        return 1
    print("SCAN SHIFT PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a layout netlist")
    parser.add_argument("netlist", type=Path, help="netlist of the level (.v, or .odb to write one)")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block-netlist", type=Path, help="netlist of the hardened block, for the slice")
    parser.add_argument("--order", type=Path, help="chain order file of the level")
    parser.add_argument("--block-order", type=Path, help="chain order file of the hardened block")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--pattern", type=int, default=1024, help="pattern cycles after the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    try:
        return check(args)
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
