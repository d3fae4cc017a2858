import argparse
import re
import sys

FIELDS = ("registers", "loads", "after_rise", "reset_ends", "loads_after_reset", "resets_clearing",
          "holds", "holds_against_input", "shifts", "errors")

# Groups with a reset value in the specification
RESET_GROUPS = {"tx_wdata", "response_queue_data", "window_entry", "refresh_ages", "refresh_pointers",
                "reorder_slot_fields", "reorder_slot_state", "csr_configuration", "csr_schedule_staging", "axi_write_address",
                "axi_write_data", "refresh_state", "refresh_done_waiting", "refresh_mark_pending", "refresh_guard",
                "pair_matrices"}

LINE = re.compile(r"^GATE GROUP (\S+): " + " ".join(rf"{name} (\d+)" for name in FIELDS) + r"$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    totals = {}
    runs = 0
    for path in arguments.logs:
        with open(path, errors="replace") as log:
            lines = [LINE.match(line.rstrip("\n")) for line in log]
        found = [match for match in lines if match]
        if not found:
            continue
        runs += 1
        for match in found:
            group = totals.setdefault(match.group(1), dict.fromkeys(FIELDS, 0))
            for index, name in enumerate(FIELDS):
                value = int(match.group(index + 2))
                group[name] = value if name == "registers" else group[name] + value

    misses = []
    if len(totals) != arguments.groups:
        misses.append(f"{len(totals)} groups reported, expected {arguments.groups}")
    print(f"{'group':22} " + " ".join(f"{name:>19}" for name in FIELDS))
    for name in sorted(totals):
        group = totals[name]
        print(f"{name:22} " + " ".join(f"{group[field]:>19}" for field in FIELDS))
        needed = ["loads", "after_rise", "reset_ends"]
        if name in RESET_GROUPS:
            needed.append("resets_clearing")
        for field in needed:
            if group[field] == 0:
                misses.append(f"{name}: no {field}")
        if group["errors"]:
            misses.append(f"{name}: {group['errors']} errors")
    print(f"runs {runs}")
    for miss in misses:
        print(f"MISS {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
