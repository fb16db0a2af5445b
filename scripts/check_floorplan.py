# ----------------------------------------------------------------------
# check_floorplan.py    Hold a placed level to its floorplan and scan targets
# ----------------------------------------------------------------------
# Run in ORFS's session set-up of a level ('make run'), so that the flow's
# settings are in the environment. LLR_CHECK_ODB names another database.

import fnmatch
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

# ----------------------------------------------------------------------
# Targets from the specification
# ----------------------------------------------------------------------
PARTITION_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.02
MAX_STRIP_UM = 10.0
SCAN_CHAINS = 8
MAIN_CLOCK = "core_clk"

PORT_NORTH = ["sw_*", "st_*", "cfg_*", "stat_*", "timer_tick", "core_clk", "core_rst_n",
              "scan_*", "test_mode"]
PORT_SOUTH = ["mac_tx_*", "mac_rx_*", "tx_clk", "rx_clk", "tx_rst_n", "rx_rst_n"]
SLICE_NORTH_SHARED = ["apb_*", "core_clk", "core_rst_n", "scan_*", "test_mode"]
SLICE_NORTH_COLUMN = ["sw_*_{p}"]
SLICE_SOUTH_COLUMN = ["mac_tx_*_{p}", "mac_rx_*_{p}", "tx_clk_{p}", "rx_clk_{p}",
                      "tx_rst_n_{p}", "rx_rst_n_{p}"]

faults = []


def fault(text):
    faults.append(text)
    print(f"FAULT: {text}")


def note(text):
    print(f"  {text}")


env = os.environ
level = env["DESIGN_NAME"]
repo = os.path.abspath(os.path.join(env["LLR_FLOW_DIR"], ".."))
odb_path = env.get("LLR_CHECK_ODB") or os.path.join(env["RESULTS_DIR"], "3_place.odb")
with open(os.path.join(repo, "signoff", f"{level}.limits.toml"), "rb") as handle:
    limits = tomllib.load(handle)

tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
print(f"Floorplan check of {level} on {odb_path}")


def um(value):
    return value / dbu


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def bterm_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes[0] if boxes else None


def edge_of(box):
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------
top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"]["top_supply_layer"]
if env.get("MAX_ROUTING_LAYER") != top_layer:
    fault(f"MAX_ROUTING_LAYER is {env.get('MAX_ROUTING_LAYER')}, the limits give {top_layer}")
if "DFFHQx4*" not in env.get("DONT_USE_CELLS", "").split():
    fault("DONT_USE_CELLS does not bar DFFHQx4, which has no scan twin")
if level == "llr_port" and abs(float(env.get("LLR_UTILIZATION", "0")) - PARTITION_UTILIZATION) > 1e-6:
    fault(f"LLR_UTILIZATION is {env.get('LLR_UTILIZATION')}, not {PARTITION_UTILIZATION}")
note(f"routing layers {env.get('MIN_ROUTING_LAYER')} to {env.get('MAX_ROUTING_LAYER')}")

layer_order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getDB().getTech().getLayers()
               if layer.getRoutingLevel() > 0}
for bterm in block.getBTerms():
    box = bterm_box(bterm)
    if box is None:
        fault(f"port {bterm.getName()} has no pin")
        continue
    layer = box.getTechLayer().getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    if layer_order.get(layer, 99) > layer_order[top_layer]:
        fault(f"pin {bterm.getName()} on {layer}, above {top_layer}")

supply_top = max((layer_order[box.getTechLayer().getName()]
                  for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                  for swire in net.getSWires() for box in swire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() in layer_order), default=0)
if supply_top != layer_order[supply_layer]:
    fault(f"supply grid tops out at level {supply_top}, the limits give {supply_layer}")

# ----------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
if unplaced:
    fault(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")

cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
core_area = core.dx() * core.dy()
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
utilization = cell_area / (core_area - macro_area)
note(f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, core {um(core.dx()):.3f} x {um(core.dy()):.3f} um")
note(f"{len(cells)} cells, {um(um(cell_area)):.1f} um2, utilization {100 * utilization:.1f}%")

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------
def bank_size():
    text = open(env["LLR_BANK_LEF"]).read()
    width, height = re.search(r"\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text).groups()
    return float(width), float(height)


bank_width, bank_height = bank_size()
column = 2 * bank_width + float(env["LLR_BANK_CHANNEL"])

if level == "llr_port":
    if abs(utilization - PARTITION_UTILIZATION) > UTILIZATION_TOLERANCE:
        fault(f"utilization {100 * utilization:.1f}% is outside "
              f"{100 * PARTITION_UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}%")
    if um(die.dx()) > column or column - um(die.dx()) > 0.5:
        fault(f"width {um(die.dx()):.3f} um does not match the bank pair's {column:.3f} um")
    if macros:
        fault(f"the partition holds {len(macros)} macros")

    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm_box(bterm)
        if box is None:
            continue
        side = edge_of(box)
        wanted = "north" if matches(name, PORT_NORTH) else "south" if matches(name, PORT_SOUTH) else None
        if wanted is None:
            fault(f"port {name} has no planned edge")
        elif side != wanted:
            fault(f"pin {name} is on the {side} edge, planned {wanted}")
    clock_box = bterm_box(block.findBTerm("core_clk"))
    centre = (die.xMin() + die.xMax()) / 2
    if abs((clock_box.xMin() + clock_box.xMax()) / 2 - centre) > 1.0 * dbu:
        fault("core_clk is not at the centre of the north edge")

    # Supply pins are the M6 straps. The rails' ends at the east and west
    # edges are pins too, where copies abut.
    supply_boxes = [box for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                    for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()]
    straps = [box for box in supply_boxes if box.getTechLayer().getName() == supply_layer]
    if not straps:
        fault(f"no supply pins on {supply_layer}")
    for box in supply_boxes:
        layer = box.getTechLayer().getName()
        if layer != supply_layer and not (layer in ("M1", "M2") and edge_of(box) in ("east", "west")):
            fault(f"supply pin on {layer} at the {edge_of(box)} edge")
            break
    note(f"{len(straps)} supply pins on {supply_layer}")

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------
if level == "llr_slice":
    blocks = sorted([inst for inst in macros if inst.getMaster().getName() == "llr_port"],
                    key=lambda inst: inst.getBBox().xMin())
    banks = [inst for inst in macros if inst.getMaster().getName().startswith("fakeram")]
    if len(blocks) != 8 or len(banks) != 16:
        fault(f"{len(blocks)} partitions and {len(banks)} banks, planned 8 and 16")
    halo = float(env.get("LLR_MACRO_HALO", "0"))

    # Partitions abut west to east in one row
    for left, right in zip(blocks, blocks[1:]):
        if left.getBBox().xMax() != right.getBBox().xMin() or left.getBBox().yMin() != right.getBBox().yMin():
            fault(f"{left.getName()} and {right.getName()} do not abut in one row")
    for index, part in enumerate(blocks):
        if part.getOrient() != "R0":
            fault(f"{part.getName()} is placed {part.getOrient()}, planned R0")

    # Bank pair above each partition
    columns = []
    for part in blocks:
        box = part.getBBox()
        pair = sorted([bank for bank in banks if box.xMin() <= bank.getBBox().xMin() < box.xMax()],
                      key=lambda inst: inst.getBBox().xMin())
        columns.append((part, pair))
        if len(pair) != 2:
            fault(f"{len(pair)} banks above {part.getName()}, planned 2")
            continue
        west, east = pair
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            fault(f"banks above {part.getName()} are {west.getOrient()} and {east.getOrient()}, planned MY and R0")
        channel = um(east.getBBox().xMin() - west.getBBox().xMax())
        if channel > MAX_STRIP_UM:
            fault(f"bank channel above {part.getName()} is {channel:.2f} um")
        pair_centre = (west.getBBox().xMin() + east.getBBox().xMax()) / 2
        if abs(pair_centre - (box.xMin() + box.xMax()) / 2) > 0.5 * dbu:
            fault(f"bank pair above {part.getName()} is off the column centre")
        store_channel = um(min(west.getBBox().yMin(), east.getBBox().yMin()) - box.yMax())
        if store_channel < 0 or store_channel > MAX_STRIP_UM:
            fault(f"store channel above {part.getName()} is {store_channel:.2f} um")
        note(f"{part.getName()}: x {um(box.xMin()):.3f} um, banks {west.getName()} MY, "
             f"{east.getName()} R0, bank channel {channel:.2f} um, store channel {store_channel:.2f} um")

    if blocks and banks:
        strips = {
            "west": um(blocks[0].getBBox().xMin() - die.xMin()),
            "east": um(die.xMax() - blocks[-1].getBBox().xMax()),
            "south": um(min(b.getBBox().yMin() for b in blocks) - die.yMin()),
            "north": um(die.yMax() - max(b.getBBox().yMax() for b in banks)),
        }
        for side, width in strips.items():
            note(f"{side} strip {width:.2f} um")
            if width < 0 or width > MAX_STRIP_UM:
                fault(f"{side} strip is {width:.2f} um wide, at most {MAX_STRIP_UM} allowed")

    # Keep-outs: no cell inside a macro or its halo
    keepouts = []
    for inst in macros:
        box = inst.getBBox()
        grow = int(halo * dbu)
        keepouts.append((inst.getName(), box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))
    for inst in cells:
        if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP") or inst.getMaster().getName().startswith("TAPCELL"):
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                fault(f"cell {inst.getName()} lies in the keep-out of {name}")
                break

    # Pins above and below their column
    for index, (part, pair) in enumerate(columns):
        box = part.getBBox()
        north = [pattern.format(p=index) for pattern in SLICE_NORTH_COLUMN]
        south = [pattern.format(p=index) for pattern in SLICE_SOUTH_COLUMN]
        for bterm in block.getBTerms():
            name = bterm.getName()
            pin = bterm_box(bterm)
            if pin is None or not (matches(name, north) or matches(name, south)):
                continue
            wanted = "north" if matches(name, north) else "south"
            inside = box.xMin() <= pin.xMin() and pin.xMax() <= box.xMax()
            if edge_of(pin) != wanted or not inside:
                fault(f"pin {name} is not on the {wanted} edge above or below {part.getName()}")
    for bterm in block.getBTerms():
        name = bterm.getName()
        pin = bterm_box(bterm)
        if pin is not None and matches(name, SLICE_NORTH_SHARED) and edge_of(pin) != "north":
            fault(f"pin {name} is on the {edge_of(pin)} edge, planned north")

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_pin(master):
    if master.getName().startswith("ICG"):
        return "CLK"
    inputs = [m.getName() for m in master.getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "INPUT"]
    return inputs[0] if len(inputs) == 1 else None


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            break
        ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            break
        pin = through_pin(source.getInst().getMaster())
        if pin is None:
            break
        net = source.getInst().findITerm(pin).getNet()
    return "unknown"


def scan_loads(net, seen=0):
    """SI pins, lockup D pins and scan_out ports reached from a net, through buffers."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and pin == "SI":
            found.append(("flop", inst))
        elif master.startswith("DLL") and pin == "D":
            found.append(("lockup", inst))
        elif master.startswith("BUF") and seen < 64:
            out = inst.findITerm("Y").getNet()
            if out is not None:
                found.extend(scan_loads(out, seen + 1))
    return found


def block_inputs(net, depth=0):
    """Hardened-block input pins reached from a net, through buffers."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        if master.isBlock():
            found.append(iterm)
        elif master.getName().startswith("BUF") and depth < 8:
            out = iterm.getInst().findITerm("Y").getNet()
            if out is not None:
                found.extend(block_inputs(out, depth + 1))
    return found


flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
plain = [inst.getName() for inst in cells if re.match(r"DFFH", inst.getMaster().getName())]
if plain:
    fault(f"{len(plain)} plain DFFH flops remain, first {plain[0]}")
if not flops:
    fault("no scan flops")

def driven_from(net, port):
    """True when the net is the port's, or is fed from it through one-input cells."""
    for _ in range(32):
        if net is None:
            return False
        if port in list(net.getBTerms()):
            return True
        source = driver(net)
        if source is None:
            return False
        pin = through_pin(source.getInst().getMaster())
        if pin is None:
            return False
        net = source.getInst().findITerm(pin).getNet()
    return False


scan_enable = block.findBTerm("scan_en")
se_open = [inst.getName() for inst in flops if not driven_from(inst.findITerm("SE").getNet(), scan_enable)]
if se_open:
    fault(f"{len(se_open)} scan flops have SE off scan_en, first {se_open[0]}")

gates = [inst for inst in cells if inst.getMaster().getName().startswith("ICG")]
for gate in gates:
    if not driven_from(gate.findITerm("SE").getNet(), scan_enable):
        fault(f"clock gate {gate.getName()} has SE off scan_en")
note(f"{len(flops)} scan flops, {len(gates)} clock gates")

inputs = {int(re.search(r"\[(\d+)\]", b.getName()).group(1)): b for b in block.getBTerms()
          if re.fullmatch(r"scan_in\[\d+\]", b.getName())}
if len(inputs) != SCAN_CHAINS:
    fault(f"{len(inputs)} scan_in ports, planned {SCAN_CHAINS}")

on_chain = set()
for index in sorted(inputs):
    net = inputs[index].getNet()
    if level == "llr_slice":
        # The slice's own flops follow the partition that no other one follows
        tails = []
        for part in blocks:
            iterm = part.findITerm(f"scan_out[{index}]")
            if iterm is not None and iterm.getNet() is not None and not block_inputs(iterm.getNet()):
                tails.append(iterm.getNet())
        net = tails[0] if len(tails) == 1 else None
        if len(tails) != 1:
            fault(f"chain {index} leaves {len(tails)} partitions unfollowed, one planned")
    length = lockups = 0
    previous_clock = None
    latch_since_change = True
    end = None
    for _ in range(100000):
        if net is None:
            break
        loads = scan_loads(net)
        if len(loads) != 1:
            break
        kind, item = loads[0]
        if kind == "port":
            end = item.getName()
            break
        if kind == "lockup":
            lockups += 1
            latch_since_change = True
            net = item.findITerm("Q").getNet()
            continue
        if item.getName() in on_chain:
            fault(f"chain {index} loops at {item.getName()}")
            break
        on_chain.add(item.getName())
        clock = clock_root(item)
        if previous_clock is not None and clock != previous_clock and not latch_since_change:
            fault(f"chain {index} changes from {previous_clock} to {clock} at {item.getName()} without a lockup")
        latch_since_change = False
        previous_clock = clock
        length += 1
        net = item.findITerm("QN").getNet()
    if end != f"scan_out[{index}]":
        fault(f"chain {index} does not reach scan_out[{index}] (stopped after {length} flops)")
    elif previous_clock not in (None, MAIN_CLOCK) and not latch_since_change:
        fault(f"chain {index} ends on {previous_clock} without a lockup")
    note(f"chain {index}: {length} flops, {lockups} lockups, to {end}")
if flops and len(on_chain) != len(flops):
    fault(f"{len(flops) - len(on_chain)} scan flops are on no chain")

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
if faults:
    print(f"FLOORPLAN CHECK FAILED: {len(faults)} fault(s) in {level}")
    sys.exit(1)
print(f"FLOORPLAN CHECK PASSED: {level}")
