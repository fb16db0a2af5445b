# ----------------------------------------------------------------------
# cell_budget.py    Hold buffers, SLVT, utilization, channels and IR
# ----------------------------------------------------------------------
# Run with 'openroad -python'. Inputs come from the environment (mk/signoff.mk).

import hashlib
import json
import os
import re
import sys
import time

import odb

start = time.time()
faults = 0


def stop(text):
    print(f"FAIL: {text}")
    print("CELL BUDGET FAIL")
    sys.exit(1)


def judge(label, figure, limit, passed):
    global faults
    if not passed:
        faults += 1
    print(f"{label:<48} {figure:>12}   {limit:<18} {'PASS' if passed else 'FAIL'}")


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        stop(f"{name} is not set")
    return value


# Limits can be tightened for a test of the checks, never loosened
factor = float(os.environ.get("LLR_LIMIT_FACTOR") or 1.0)
if not 0.0 <= factor <= 1.0:
    stop(f"LLR_LIMIT_FACTOR {factor} is not a factor from 0 to 1")

# ----------------------------------------------------------------------
# Targets from the specification
# ----------------------------------------------------------------------
HOLD_SHARE_PCT = {"llr_port": 8.0 * factor, "llr_slice": 10.0 * factor}
SLVT_SHARE_PCT = 35.0 * factor
UTILIZATION_PCT = 62.0
CHANNEL_UM = 10.0 * factor
IR_DROP_PCT = 3.0 * factor
PARTITIONS = 8

# Hold repair in repair_timing names each buffer that it inserts hold<N>,
# and the ECO's own hold fix on the extraction eco_hold_<N>
HOLD_NAME = re.compile(r"hold\d+|eco_hold_\d+")
HOLD_LOG = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.|ECO: hold round \d+, (\d+) of \d+ endpoints buffered")
# A stage's logs, the ECO's second round (5_2_eco_2.log) among them
STAGE_LOG = re.compile(r"\d_\d_[a-z0-9_]+\.log")

# Fill and decap cells carry no logic. Taps count towards utilization
# only, as they do at placement.
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

levels = {
    "llr_port": {"odb": setting("LLR_PORT_ODB"), "logs": setting("LLR_PORT_LOGS"),
                 "report": setting("LLR_PORT_REPORT")},
    "llr_slice": {"odb": setting("LLR_SLICE_ODB"), "logs": setting("LLR_SLICE_LOGS"),
                  "report": setting("LLR_SLICE_REPORT")},
}
floorplan_log = setting("LLR_FLOORPLAN_LOG")


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


# ----------------------------------------------------------------------
# Cells of each level
# ----------------------------------------------------------------------
for name, level in levels.items():
    missing = [path for path in (level["odb"], level["logs"]) if not os.path.exists(path)]
    if missing:
        judge(f"{name} database and flow logs", "missing", missing[0], False)
        continue
    db = odb.dbDatabase.create()
    odb.read_db(db, level["odb"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"{name}: {level['odb']}")

    logic = []
    taps = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            taps.append(inst)
        elif master.getType() not in PHYSICAL_TYPES and not master.getName().startswith(PHYSICAL_PREFIXES):
            logic.append(inst)
    if not logic:
        stop(f"{name} has no standard cells")

    logic_area = sum(area_um2(inst.getMaster(), dbu) for inst in logic)
    holds = [inst for inst in logic if HOLD_NAME.fullmatch(inst.getName())]
    hold_area = sum(area_um2(inst.getMaster(), dbu) for inst in holds)
    slvt = [inst for inst in logic if inst.getMaster().getName().endswith("_SL")]

    # The naming rule must agree with what the flow's hold repair reported,
    # in the stages up to the one that wrote the database
    stage = re.match(r"(\d)_", os.path.basename(level["odb"]))
    last = int(stage[1]) if stage else 9
    logged = 0
    for log in sorted(os.listdir(level["logs"])):
        if STAGE_LOG.fullmatch(log) and int(log[0]) <= last:
            with open(os.path.join(level["logs"], log), errors="replace") as handle:
                logged += sum(int(repair or eco) for repair, eco in HOLD_LOG.findall(handle.read()))
    judge(f"{name} hold buffers named hold<N> or eco_hold_<N>", f"{len(holds)}", f"logs report {logged}",
          len(holds) <= logged and (len(holds) > 0) == (logged > 0))

    share = 100 * hold_area / logic_area
    judge(f"{name} hold-buffer area", f"{share:.2f} %", f"under {HOLD_SHARE_PCT[name]:.3g} %",
          share < HOLD_SHARE_PCT[name])
    print(f"    {len(holds)} buffers, {hold_area:.1f} of {logic_area:.1f} um2")

    share = 100 * len(slvt) / len(logic)
    slvt_area = sum(area_um2(inst.getMaster(), dbu) for inst in slvt)
    judge(f"{name} SLVT cells", f"{share:.2f} %", f"at most {SLVT_SHARE_PCT:.3g} %", share <= SLVT_SHARE_PCT)
    print(f"    {len(slvt)} of {len(logic)} cells, {100 * slvt_area / logic_area:.2f} % of the area")

    if name == "llr_port":
        core = block.getCoreArea()
        core_area = core.dx() * core.dy() / dbu / dbu
        placed_area = logic_area + sum(area_um2(inst.getMaster(), dbu) for inst in taps)
        share = 100 * placed_area / core_area
        judge(f"{name} utilization", f"{share:.2f} %", f"at least {UTILIZATION_PCT:.3g} %", share >= UTILIZATION_PCT)
        print(f"    {placed_area:.1f} um2 of cells and taps in a core of {core_area:.1f} um2")

# ----------------------------------------------------------------------
# Top channels, as measured by the floorplan check
# ----------------------------------------------------------------------
COLUMN = re.compile(r"  (u_port_\d+): x [0-9.]+ um, banks .*, bank channel (-?[0-9.]+) um, "
                    r"store channel (-?[0-9.]+) um")
STRIP = re.compile(r"  (west|east|south|north) strip (-?[0-9.]+) um")
SPACING_FAULT = re.compile(r"FAULT: .*(channel|strip|banks above|abut)")
VERDICT = re.compile(r"FLOORPLAN CHECK (PASSED|FAILED)")


def floorplan_gaps(path):
    """Channel and strip widths by name, or None where the check did not finish."""
    if not os.path.isfile(path):
        judge("llr_slice floorplan check", "no log", path, False)
        return None
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not any(VERDICT.match(line) for line in lines):
        judge("llr_slice floorplan check", "unfinished", path, False)
        return None
    gaps = {}
    for line in lines:
        if match := COLUMN.fullmatch(line):
            gaps[f"{match[1]} bank channel"] = float(match[2])
            gaps[f"{match[1]} store channel"] = float(match[3])
        elif match := STRIP.fullmatch(line):
            gaps[f"{match[1]} strip"] = float(match[2])
        elif SPACING_FAULT.match(line):
            judge("llr_slice floorplan", line[len("FAULT: "):], "", False)
    if len(gaps) != 2 * PARTITIONS + 4:
        judge("llr_slice channels and strips", f"{len(gaps)} found", f"{2 * PARTITIONS + 4} expected", False)
        return None
    return gaps


gaps = floorplan_gaps(floorplan_log)
if gaps:
    place, widest = max(gaps.items(), key=lambda item: item[1])
    judge("llr_slice widest channel or strip", f"{widest:.2f} um", f"at most {CHANNEL_UM:.3g} um",
          widest <= CHANNEL_UM and min(gaps.values()) >= 0)
    print(f"    {place}, of {len(gaps)} measured")

# ----------------------------------------------------------------------
# Static IR drop of both levels, per rail
# ----------------------------------------------------------------------
DROP = re.compile(r"(-?[0-9.eE+-]+) % \(at most [0-9.eE+-]+\)(, .*)?")


def level_drops(name, level):
    """Drop per rail in percent from a level's sign-off report, or None where it is missing or unread."""
    path = level["report"]
    if not os.path.isfile(path):
        judge(f"IR drop of {name}", "no report", path, False)
        return None
    with open(path) as handle:
        report = json.load(handle)

    # The report must be of the layout judged here, where it names it
    odb_key = os.path.relpath(level["odb"])
    if odb_key in report.get("inputs", {}) and os.path.isfile(level["odb"]):
        with open(level["odb"], "rb") as handle:
            if hashlib.sha256(handle.read()).hexdigest() != report["inputs"][odb_key]:
                judge(f"IR drop of {name}", "other layout", path, False)
                return None

    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP.fullmatch(item.get("text", ""))
        if not match:
            judge(f"IR drop of {name}", "unparsed", f"{item.get('name')}: {item.get('text')}", False)
            return None
        drops[item["name"][len("drop/"):]] = float(match[1])
    if not drops:
        judge(f"IR drop of {name}", "no rails", path, False)
        return None
    return drops


rails = {}
for name, level in levels.items():
    for rail, share in (level_drops(name, level) or {}).items():
        rails.setdefault(rail, {})[name] = share
if not rails:
    judge("IR drop, both levels", "no figures", f"at most {IR_DROP_PCT:.3g} %", False)

for rail, shares in sorted(rails.items()):
    missing = [name for name in levels if name not in shares]
    if missing:
        judge(f"IR drop {rail}, both levels", "no figure", f"at most {IR_DROP_PCT:.3g} %", False)
        print(f"    no drop of {rail} for {', '.join(missing)}")
        continue
    total = sum(shares.values())
    judge(f"IR drop {rail}, both levels", f"{total:.3f} %", f"at most {IR_DROP_PCT:.3g} %", total <= IR_DROP_PCT)
    print("    " + ", ".join(f"{name} {share:.3f} %" for name, share in shares.items()))

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
print(f"run time {time.time() - start:.0f} s")
if faults:
    print("CELL BUDGET FAIL")
    sys.exit(1)
print("CELL BUDGET PASS")
