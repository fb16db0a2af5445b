#!/usr/bin/env python3
# ----------------------------------------------------------------------
# variants.py    Broken model variants that each check must catch
# ----------------------------------------------------------------------

import argparse
import pathlib
import shlex
import subprocess
import sys

MODEL_DIR = pathlib.Path(__file__).resolve().parent

# name, model, text the checker must report (or one of several), replacements (old, new)
VARIANTS = [
    # message model
    ("no_decision_4", "llr_messages",
     'invariant "replay restarts after loss stops are bounded" failed',
     [("resume := replay & (i >= whole_n | answer);", "resume := false;")]),
    ("no_cut_answer", "llr_messages",
     'invariant "replay restarts after loss stops are bounded" failed',
     [("resume := replay & (i >= whole_n | answer);", "resume := replay & i >= whole_n;")]),
    ("cut_answer_exact_frame", "llr_messages",
     "deadlock",
     [("          if i <= SeqDist(base, owed_seq) then", "          if c.seq = owed_seq then")]),
    ("decision_4_by_reader", "llr_messages",
     'invariant "replay restarts after loss stops are bounded" failed',
     [("resume := replay & (i >= whole_n | answer);", "resume := replay & SeqDist(base, rd_seq) <= i;")]),
    ("retire_keeps_words", "llr_messages",
     'invariant "credit equals free store words" failed',
     [("      undefine store[a];\n      credit := credit + 1;",
       "      credit := credit + 1;")]),
    ("walk_keeps_ingress", "llr_messages",
     "ingress writes a frame that is not held",
     [("        in_drop := true;", "        in_drop := false;")]),
    ("replay_wrong_word", "llr_messages",
     "replay reads a",
     [("a := (d.start + rd_word) % STORE;", "a := (d.start + rd_word + 1) % STORE;")]),
    ("no_decision_6", "llr_messages",
     "live word of a frame not on the wire",
     [("      in_live := false;", "      in_live := true;")]),
    ("marker_always", "llr_messages",
     "error marker with no frame open",
     [("  queued := false;\n  if w.last then\n    CloseWire();",
       "  queued := false;\n  if w.last then\n    wire_marker := true;\n    wire_open := false;")]),
    ("walk_leaves_wire_open", "llr_messages",
     "frame starts inside another frame",
     [("    StopReplay();\n    CutWire();\n  end;\nend;", "    StopReplay();\n  end;\nend;")]),
    ("first_seq_own", "llr_messages",
     "peer skipped a frame that was not given up",
     [("  return SeqAdd(base, walk_left);", "  return SeqAdd(base, i);")]),
    ("peer_takes_duplicate", "llr_messages",
     "peer delivered a frame twice or a frame never sent",
     [("    if d = 0 then", "    if d = 0 | d = SEQ_SLOTS - 1 then")]),
    ("restart_without_tag", "llr_messages",
     "frame retired by ACK or NAK that the peer never delivered",
     [("if c.kind = CONFIRM & c.seq = tag then", "if c.kind = CONFIRM then")]),
    ("no_span_limit", "llr_messages",
     "frame retired by ACK or NAK that the peer never delivered",
     [("  return SeqDist(floor, NextSeq()) < SEQ_SLOTS / 2;", "  return true;")]),
    ("no_timeout", "llr_messages",
     "deadlock",
     [("  timer & mode = RUN & walk_left = 0 & held > 0\n", "  timer & mode = RUN & walk_left = 0 & held > 0 & false\n")]),
    ("confirmation_ignored", "llr_messages",
     'liveness property "every frame is delivered or given up" violated',
     [("if c.kind = CONFIRM & c.seq = tag then", "if false then")]),

    # pipeline model
    ("reader_not_moved", "llr_pipeline",
     "reader register",
     [("        ReaderTo(1);", "        rd_idx := rd_idx;")]),
    ("reads_not_cut", "llr_pipeline",
     ("replay word read from free store space", "word outside a frame"),
     [("      r.cut := true;", "      r.cut := false;")]),
    ("marker_always", "llr_pipeline",
     "error marker after a frame that ended",
     [("  if wire_open then\n    marker := true;", "  if true then\n    marker := true;")]),
    ("read_from_write_buffer", "llr_pipeline",
     "replay word read from",
     [("issue := !Pending(a) & ", "issue := ")]),
    ("no_bank_rule", "llr_pipeline",
     "read and write on one bank in one cycle",
     [("      if Bank(a) = Bank(wbuf[0].addr) then", "      if false then")]),
    ("reads_block_writes", "llr_pipeline",
     "write buffer overflow",
     [("      if Bank(a) = Bank(wbuf[0].addr) then\n        if wbuf_n = 2 then",
       "      if true then\n        if false then")]),
    ("queue_limit_late", "llr_pipeline",
     "replay queue",
     [("  QUEUE      : 6;", "  QUEUE      : 4;"),
      ("queue_n + InFlight() < QUEUE;", "queue_n + InFlight() < QUEUE + 1;")]),
    ("reads_wait_for_fifo", "llr_pipeline",
     "NAK not at its first read capture within the limit",
     [("queue_n + InFlight() < QUEUE;", "queue_n + InFlight() < QUEUE & tx_free > 0;")]),
    ("nak_limit_4", "llr_pipeline",
     "NAK not at its first read capture within the limit",
     [("  NAK_LIMIT  : 6;", "  NAK_LIMIT  : 4;")]),
    ("live_after_walk_edge", "llr_pipeline",
     "transmit FIFO written without a free slot",
     [("        win[held].live := !replay & !was_replay;", "        win[held].live := !replay;"),
      ("        in_live := !replay & !was_replay;", "        in_live := !replay;")]),
    ("sop_outside_snapshot", "llr_pipeline",
     'invariant "every frame outside a replay and a walk has been sent" failed',
     [("        if start_walk then\n          walk_left := walk_left + 1;\n        end;\n", "")]),
    ("replay_ends_with_words_queued", "llr_pipeline",
     'invariant "every frame outside a replay and a walk has been sent" failed',
     [("\n         & !st_read.valid & !sram_read.valid & !cap_read.valid & queue_n = 0 then", " then")]),
    ("drop_keeps_credit", "llr_pipeline",
     'invariant "credit and credit in flight equal free store words" failed',
     [("      if in_drop then\n        credit_back := credit_back + 1;\n      else",
       "      if in_drop then\n      else")]),
]


def apply(text, name, replacements):
    for old, new in replacements:
        count = text.count(old)
        if count != 1:
            sys.exit(f"variant {name}: expected one match of {old!r}, found {count}")
        text = text.replace(old, new)
    return text


def run(variant, build, rumur, cc, timeout):
    name, model, expect, replacements = variant
    tag = f"{model}.{name}"
    source = (MODEL_DIR / f"{model}.m").read_text()
    work = build / tag
    (build / f"{tag}.m").write_text(apply(source, tag, replacements))
    subprocess.run(shlex.split(rumur) + ["--output", f"{work}.c", f"{work}.m"], check=True)
    subprocess.run(shlex.split(cc) + ["-o", str(work), f"{work}.c", "-lpthread"], check=True)
    log = pathlib.Path(f"{work}.log")
    with log.open("w") as out:
        try:
            status = subprocess.run([str(work)], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    text = log.read_text()
    expects = (expect,) if isinstance(expect, str) else expect
    caught = status not in (0, None) and any(text_expected in text for text_expected in expects)
    states = [line.strip() for line in text.splitlines() if "states," in line]
    rules = [line.split(" fired")[0].strip() for line in text.splitlines() if line.startswith("Rule ")]
    return caught, states[-1] if states else "no count", len(rules)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--rumur", required=True)
    parser.add_argument("--cc", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    missed = 0
    for variant in VARIANTS:
        tag = f"{variant[1]}.{variant[0]}"
        if args.only and variant[0] not in args.only:
            continue
        caught, states, steps = run(variant, args.build, args.rumur, args.cc, args.timeout)
        verdict = "caught" if caught else "MISSED"
        missed += not caught
        print(f"{tag:44} {verdict:7} trace {steps:3} steps   {states}", flush=True)
    if missed:
        sys.exit(f"{missed} variant(s) not caught by their check")


if __name__ == "__main__":
    main()
