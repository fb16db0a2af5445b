#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flow_stamp.py    Content stamps of the flow's stage inputs
# ----------------------------------------------------------------------
# Usage: flow_stamp.py VARS_SH STAMP_DIR [EXTRA_FILE ...]
#
# VARS_SH is the variable dump of ORFS's 'make vars' for one level. For
# each stage a stamp file holds a digest of the variables that ORFS reads
# in that stage and of the contents of every project file that they name,
# with the LLR_* variables and files that those files read in turn. A
# stamp is rewritten only when its digest changes, so make reruns a stage
# when its inputs' content changes and never for a date alone.

import hashlib
import os
import re
import shlex
import sys

import yaml

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "final"]

# Paths of the run itself, which never change a result
IGNORED = re.compile(r"^(WORK_HOME|RESULTS_DIR|LOG_DIR|REPORTS_DIR|OBJECTS_DIR|UTILS_DIR|SCRIPTS_DIR|"
                     r"TEST_DIR|FLOW_VARIANT|DESIGN_CONFIG|DESIGN_DIR|GALLERY_REPORT|.*_EXE|.*_CMD|"
                     r"LLR_SCAN_ORDER_FILE|YOSYS_DEPENDENCIES|OPENROAD_ARGS|NUM_CORES)$")
ENV_REFERENCE = re.compile(r"env\((LLR_[A-Z0-9_]+)\)|environ(?:\.get\(|\[)\"(LLR_[A-Z0-9_]+)\"")
SOURCE_REFERENCE = re.compile(r"^\s*source\s+(\S+)", re.MULTILINE)
VARIABLE = re.compile(r"\$(?:::)?env\(([A-Z0-9_]+)\)")


def read_vars(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("export ") or "=" not in line:
                continue
            name, value = line[len("export "):].split("=", 1)
            try:
                parts = shlex.split(value)
            except ValueError:
                sys.exit(f"flow_stamp: unparsed line in {path}: {line}")
            values[name] = " ".join(parts)
    if not values:
        sys.exit(f"flow_stamp: no variables in {path}")
    return values


def stage_map():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as handle:
        table = yaml.safe_load(handle)
    stages = {}
    for name, entry in table.items():
        listed = entry.get("stages") if isinstance(entry, dict) else None
        if listed and "All stages" not in listed:
            stages[name] = set(listed)
    return stages, set(table)


# Variables that the level's own configuration sets
def config_names(values):
    names = set()
    config = values.get("DESIGN_CONFIG", "")
    for path in [config, os.path.join(os.path.dirname(config), "..", "common.mk")]:
        if os.path.isfile(path):
            with open(path) as handle:
                names.update(re.findall(r"^export\s+([A-Z0-9_]+)", handle.read(), re.MULTILINE))
    return names


def project_files(value, root):
    files = []
    for word in value.split():
        path = os.path.realpath(word)
        if path.startswith(root + os.sep) and os.path.isfile(path) and "/build/" not in path[len(root):]:
            files.append(path)
    return files


def digest(names, values, root):
    hasher = hashlib.sha256()
    seen_vars = set()
    seen_files = set()
    pending = sorted(names)
    while pending:
        name = pending.pop(0)
        if name in seen_vars or name not in values or IGNORED.match(name):
            continue
        if values.get("WORK_HOME") and values["WORK_HOME"] in values[name]:
            continue
        seen_vars.add(name)
        hasher.update(f"{name}={values[name]}\n".encode())
        files = project_files(values[name], root)
        while files:
            path = files.pop(0)
            if path in seen_files:
                continue
            seen_files.add(path)
            with open(path, "rb") as handle:
                content = handle.read()
            hasher.update(path[len(root):].encode() + b"\n" + content)
            text = content.decode(errors="replace")
            for match in ENV_REFERENCE.finditer(text):
                pending.append(match.group(1) or match.group(2))
            for match in SOURCE_REFERENCE.finditer(text):
                target = VARIABLE.sub(lambda found: values.get(found.group(1), found.group(0)), match.group(1))
                files.extend(project_files(os.path.join(os.path.dirname(path), target), root))
    return hasher.hexdigest(), len(seen_files)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: flow_stamp.py VARS_SH STAMP_DIR [EXTRA_FILE ...]")
    values = read_vars(sys.argv[1])
    stamp_dir = sys.argv[2]
    root = os.path.realpath(os.getcwd())
    stages, known = stage_map()
    known |= config_names(values)
    extra = hashlib.sha256()
    for path in sys.argv[3:]:
        with open(path, "rb") as handle:
            extra.update(path.encode() + b"\n" + handle.read())
    os.makedirs(stamp_dir, exist_ok=True)

    # Only the flow's own variables and those of the level's configuration
# count, and project variables only where a stage's files read them
    for stage in STAGES:
        names = [name for name in values
                 if name in known and stage in stages.get(name, {stage}) and not name.startswith("LLR_")]
        stage_digest, count = digest(names, values, root)
        stage_digest = hashlib.sha256((extra.hexdigest() + stage_digest).encode()).hexdigest()
        path = os.path.join(stamp_dir, f"{stage}.sha")
        old = open(path).read().strip() if os.path.exists(path) else ""
        if old != stage_digest:
            with open(path, "w") as handle:
                handle.write(stage_digest + "\n")
            print(f"flow_stamp: {stage} inputs changed ({count} files)")


if __name__ == "__main__":
    main()
