#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

FORMAL = pathlib.Path(__file__).resolve().parent

# name, model, text replaced, replacement, checker options, report expected
MUTANTS = [
    ("no_order_rule", "request_order",
     "    & (slot[o].write | slot[index].write)\n",
     "    & false\n",
     [], "read data is not the latest write"),
    ("lane_up_before_drain", "request_order",
     "  !frozen & lane[channel] = LANE_DOWN & beat_count[channel] = 0\n",
     "  !frozen & lane[channel] = LANE_DOWN\n",
     [], "tags and beats pair while the lane is up"),
    ("lane_down_keeps_tags", "request_order",
     "  undefine tags[channel];\n  tag_count[channel] := 0;\n\n",
     "\n",
     [], "every waiting quarter has one tag"),
    ("pick_waits_for_lane", "request_order",
     "  & !blocked(index)\n",
     "  & !blocked(index)\n  & forall c: channel_t do lane[c] = LANE_UP end\n",
     ["--deadlock-detection", "off"], "liveness property \"every request responds\" violated"),
    ("entry_reused", "request_order",
     "        if !found & !write_buffer[channel][e].used then\n",
     "        if !found then\n",
     [], "write-buffer entry"),
    ("beat_to_newest_tag", "request_order",
     "    target := tags[channel][0];\n",
     "    target := tags[channel][tag_count[channel] - 1];\n",
     [], "read beat for a slot that is not waiting"),
    ("write_error_with_lane_up", "request_order",
     "      memory[channel][location] := write_buffer[channel][entry].data;\n"
     "      slot[target].failed[channel] := false;\n",
     "      memory[channel][location] := write_buffer[channel][entry].data;\n"
     "      slot[target].failed[channel] := true;\n",
     [], "error response with every lane up"),
    ("read_rule_ignores_failed_write", "request_order",
     "    if expected[0].write then\n      write_failed();\n    end;\n",
     "",
     [], "read data is not the latest write"),
    ("no_read_forward", "conflict_table",
     "      if hits(next_read, write) then\n",
     "      if false then\n",
     [], "no stale bit in the read stage"),
    ("no_read_stage_bypass", "conflict_table",
     "    if hits(read_stage, write) then\n",
     "    if false then\n",
     [], "no stale bit in the entry register"),
    ("no_entry_register_bypass", "conflict_table",
     "      if hits(entry_register, write) then\n",
     "      if false then\n",
     [], "no stale bit in the window"),
    ("no_broadcast", "conflict_table",
     "        if hits(next_window[w], write) then\n",
     "        if false then\n",
     [], "no stale bit in the window"),
    ("pick_ignores_refresh_state", "conflict_table",
     "       & refresh[subarray] = IDLE\n",
     "",
     [], "access to a due or refreshing subarray"),
    ("pick_ignores_row_cycle", "conflict_table",
     "  return row_timer[subarray] = 0\n       & ",
     "  return ",
     [], "access within the row cycle"),
    ("refresh_ignores_row_cycle", "conflict_table",
     "  return refresh[subarray] = DUE & row_timer[subarray] = 0;\n",
     "  return refresh[subarray] = DUE;\n",
     [], "refresh within the row cycle"),
    ("no_queue_stall", "conflict_table",
     " & next_fill < QUEUE_DEPTH then\n",
     " then\n",
     [], "update queue overflow"),
    ("row_timer_stuck", "conflict_table",
     "      next_row_timer[s] := row_timer[s] - 1;\n",
     "      next_row_timer[s] := row_timer[s];\n",
     ["--deadlock-detection", "off"], "violated"),
]


def run(name, model, old, new, options, expected, build):
    source = (FORMAL / f"{model}.m").read_text()
    if old not in source:
        return f"{name}: text to replace not found"
    broken = build / f"{name}.m"
    broken.write_text(source.replace(old, new))
    checker = build / name

    # One thread keeps the search breadth first, so that each safety trace is a shortest one.
    subprocess.run(["rumur", "--threads", "1", *options, str(broken), "-o", f"{checker}.c"],
                   check=True, capture_output=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", f"{checker}.c", "-lpthread", "-o", str(checker)],
                   check=True, capture_output=True)
    try:
        result = subprocess.run([str(checker)], capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return f"{name}: checker ran past five minutes"

    (build / f"{name}.log").write_text(result.stdout + result.stderr)
    steps = len(re.findall(r"^Rule ", result.stdout, re.MULTILINE))
    if result.returncode == 0:
        return f"{name}: no error found"
    if expected not in result.stdout:
        return f"{name}: failed without \"{expected}\""
    print(f"{name}: {expected} after {steps} steps")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)

    problems = [problem for mutant in MUTANTS
                if (problem := run(*mutant, arguments.build)) is not None]
    for problem in problems:
        print(problem)
    print(f"{len(MUTANTS) - len(problems)} passed, {len(problems)} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
