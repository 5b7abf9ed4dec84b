#!/usr/bin/env python3
"""Stage summary table"""

import re
import sys
from pathlib import Path

STAGES = [
    ("3_1_global_place", "global placement"),
    ("3_2_detail_place", "detailed placement"),
    ("4_1_cts", "clock tree"),
    ("5_1_grt", "global route"),
    ("5_2_route", "detailed route"),
    ("5_3_eco", "timing ECO"),
]


# Take the last figure of a kind from a log; a missing figure stops the script
def last(pattern, text, what, log):
    found = re.findall(pattern, text, re.MULTILINE)
    if not found:
        raise SystemExit(f"stage_table: {log} has no {what}")
    return found[-1]


def row(level, stage, name):
    log = Path("build") / level / "logs" / f"{stage}.log"
    if not log.exists():
        return None
    text = log.read_text(errors="replace")
    setup = last(r"^worst slack max (\S+)", text, "setup slack", log)
    tns = last(r"^tns max (\S+)", text, "TNS", log)
    hold = last(r"^worst slack min (\S+)", text, "hold slack", log)
    area = last(r"^Design area (\S+) um\^2 (\S+)% utilization", text, "design area", log)
    overflow = "-"
    if stage == "5_1_grt":
        overflow = last(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)", text, "overflow", log)
    violations = "-"
    if stage == "5_2_route":
        violations = last(r"Number of violations = (\d+)", text, "violation count", log)
    return f"| {name} | {setup} | {tns} | {hold} | {overflow} | {violations} | {area[0]} ({area[1]}%) |"


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: scripts/stage_table.py LEVEL")
    level = sys.argv[1]
    rows = [r for r in (row(level, stage, name) for stage, name in STAGES) if r]
    if not rows:
        raise SystemExit(f"stage_table: no stage logs under build/{level}/logs")
    print("| Stage | WNS (ps) | TNS (ps) | Hold WNS (ps) | Overflow | Router violations | Cell area (um2) |")
    print("|---|---|---|---|---|---|---|")
    for line in rows:
        print(line)


if __name__ == "__main__":
    main()
