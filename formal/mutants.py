#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

FORMAL = pathlib.Path(__file__).resolve().parent

# name, model, text replaced, replacement (a string or a list of them), checker options,
# report expected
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
     "    if hits(next_read, write) then\n",
     "    if false then\n",
     [], "no stale bit in the read stage"),
    ("no_read_stage_bypass", "conflict_table",
     "    if hits(read_stage, write) then\n",
     "    if false then\n",
     [], "no stale bit in the entry register"),
    ("no_entry_register_bypass", "conflict_table",
     "    if hits(entry_register, write) then\n",
     "    if false then\n",
     [], "no stale bit in the window"),
    ("no_broadcast", "conflict_table",
     "      if hits(next_window[w], write) then\n",
     "      if false then\n",
     [], "no stale bit in the window"),
    ("completion_leaves_busy", "conflict_table",
     "    set_update(next_update, pointer[chosen], chosen, false, false);\n",
     "    set_update(next_update, pointer[chosen], chosen, true, false);\n",
     [], "table matches the refresh state"),
    # A longer deadline keeps the deadline check from firing first.
    ("pick_ignores_refresh_hold", "conflict_table",
     ["       & !hold_seen[subarray]\n",
      "  DEADLINE: TRFC + 2 * SUBARRAYS;"],
     ["",
      "  DEADLINE: 4 * (TRFC + 2 * SUBARRAYS);"],
     [], "access to a subarray whose refresh is due or running"),
    ("hold_ignores_due", "conflict_table",
     "    hold_seen[s] := refresh[s] != IDLE | deadline_hold[s] | realign[s];\n",
     "    hold_seen[s] := refresh[s] = REFRESHING | deadline_hold[s] | realign[s];\n",
     [], "no table bit in the window without the hold"),
    ("pick_ignores_row_cycle", "conflict_table",
     "  return row_timer[subarray] = 0\n       & !hold_seen",
     "  return !hold_seen",
     [], "access within the row cycle"),
    ("refresh_ignores_row_cycle", "conflict_table",
     "       & row_timer[subarray] = 0\n       & hold_seen[subarray];\n",
     "       & hold_seen[subarray];\n",
     [], "refresh within the row cycle of an access"),
    ("issue_before_hold_seen", "conflict_table",
     "       & row_timer[subarray] = 0\n       & hold_seen[subarray];\n",
     "       & row_timer[subarray] = 0;\n",
     [], "refresh within the row cycle of an access"),
    ("hold_one_cycle_late", "conflict_table",
     "  LOOKAHEAD: 2;",
     "  LOOKAHEAD: 1;",
     [], "access at the refresh deadline"),
    ("pick_youngest", "conflict_table",
     "      if !picked & free(window[w]) then\n",
     "      if !picked & free(window[w]) & (w = window_fill - 1 | !free(window[window_fill - 1])) then\n",
     [], "same row group picked out of order"),
    ("no_forced_refresh", "conflict_table",
     "          | (refresh[subarray] = IDLE & (deadline_hold[subarray] | realign[subarray])))\n",
     "          | (refresh[subarray] = IDLE & realign[subarray]))\n",
     [], "refresh interval within D + TRC + S - 1"),
    ("completion_before_issue", "refresh_events",
     "  issuing := issue_ready(issue_choice);\n  completing := !issuing & any(done_waiting);\n",
     "  completing := any(done_waiting);\n  issuing := !completing & issue_ready(issue_choice);\n",
     [], "a ready refresh waits more than S - 1 cycles"),
    # This copy breaks the bound only with a longer deadline, which it therefore takes.
    ("mark_waits_for_refresh", "conflict_table",
     ["  marking := !issuing & !completing & any(mark_candidates);\n",
      "  DEADLINE: TRFC + 2 * SUBARRAYS;"],
     ["  marking := !issuing & !completing & any(mark_candidates)\n"
      "             & forall s: subarray_t do refresh[s] != REFRESHING end;\n",
      "  DEADLINE: TRFC + 2 * SUBARRAYS + 2;"],
     [], "a mark waits more than 4(S - 1) cycles"),
    ("deadline_too_short", "conflict_table",
     "  DEADLINE: TRFC + 2 * SUBARRAYS;",
     "  DEADLINE: TRFC + 2 * SUBARRAYS - 1;",
     [], "no cycle for accesses between two refreshes"),
    ("full_window_stalls", "conflict_table",
     "      if !picked & free(window[w]) then\n",
     "      if !picked & free(window[w]) & window_fill < WINDOW then\n",
     ["--deadlock-detection", "off"], "liveness property \"every request is picked\" violated"),
    # The bounds as they stood before the guard refreshes were counted.
    ("guard_bounds_ungrown", "refresh_guard",
     ["  GUARD_EXTRA: GUARDS ? SUBARRAYS - 1 : 0;", "  DEADLINE: TRFC + 3 * SUBARRAYS;"],
     ["  GUARD_EXTRA: 0;", "  DEADLINE: TRFC + 2 * SUBARRAYS;"],
     [], "no cycle for accesses between two refreshes"),
    ("guard_completion_wait_ungrown", "refresh_guard",
     "  COMPLETION_WAIT: 2 * (SUBARRAYS - 1) + GUARD_EXTRA;",
     "  COMPLETION_WAIT: 2 * (SUBARRAYS - 1);",
     [], "a completion waits more than 2(S - 1) cycles"),
    ("guard_mark_wait_ungrown", "refresh_guard",
     "  MARK_WAIT: 4 * (SUBARRAYS - 1) + GUARD_EXTRA;",
     "  MARK_WAIT: 4 * (SUBARRAYS - 1);",
     [], "a mark waits more than 4(S - 1) cycles"),
    # The deadline of the former guard model, one cycle for each other guarded subarray.
    ("guard_deadline_short", "refresh_guard",
     "  DEADLINE: TRFC + 3 * SUBARRAYS;",
     "  DEADLINE: TRFC + 3 * SUBARRAYS - 1;",
     [], "no cycle for accesses between two refreshes"),
]


def run(name, model, old, new, options, expected, build, derived):
    path = FORMAL / f"{model}.m"
    source = (path if path.exists() else derived / f"{model}.m").read_text()
    if isinstance(old, str):
        old, new = [old], [new]
    for text, replacement in zip(old, new):
        if text not in source:
            return f"{name}: text to replace not found"
        source = source.replace(text, replacement)
    broken = build / f"{name}.m"
    broken.write_text(source)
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
    parser.add_argument("--derived", required=True, type=pathlib.Path,
                        help="folder of the models that the build derives from others")
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)

    problems = [problem for mutant in MUTANTS
                if (problem := run(*mutant, arguments.build, arguments.derived)) is not None]
    for problem in problems:
        print(problem)
    print(f"{len(MUTANTS) - len(problems)} passed, {len(problems)} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
