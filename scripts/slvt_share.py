#!/usr/bin/env python3
# SLVT share of standard cells
#
# Usage: scripts/slvt_share.py [FILE ...] [--selftest]
# FILE is a database (.odb) or a gate netlist (.v) of one level; the default is build/LEVEL/final.odb of both.

import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "slvt_share"
LEVELS = ("wau_partition", "wau_top")

# The specification's limit, at each level
LIMIT_PERCENT = 28.0

# Kit cells carry their threshold voltage at the end of the name
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Physical-only cells, which are not counted
EXCLUDED = {"tap": re.compile(r"^TAPCELL"), "fill": re.compile(r"^FILLER"), "decap": re.compile(r"^DECAP")}

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam", "tri", "wand", "wor", "defparam", "specify", "endspecify"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


class Failure(Exception):
    pass


def masters_from_database(path):
    # Read the database in OpenROAD's Python, one line per master: name and count
    code = (
        "import sys, odb\n"
        "from collections import Counter\n"
        "database = odb.dbDatabase.create()\n"
        "odb.read_db(database, sys.argv[1])\n"
        "block = database.getChip().getBlock()\n"
        "print('BLOCK', block.getName())\n"
        "for name, count in Counter(inst.getMaster().getName() for inst in block.getInsts()).items():\n"
        "    print('MASTER', name, count)\n"
    )
    script = ROOT / "build" / "measure" / "slvt_share" / "read_masters.py"
    script.parent.mkdir(parents=True, exist_ok=True)
    script.write_text(code)
    try:
        result = subprocess.run(["openroad", "-python", "-exit", str(script), str(path)], capture_output=True,
                                text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"OpenROAD could not read {path}: {error}")
    level = None
    masters = Counter()
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "BLOCK":
            level = words[1]
        elif len(words) == 3 and words[0] == "MASTER":
            masters[words[1]] += int(words[2])
    if result.returncode != 0 or level is None or not masters:
        raise Failure(f"OpenROAD could not read {path} (exit status {result.returncode})")
    return level, masters


def masters_from_netlist(path):
    # Count instances per module, then expand the hierarchy from the top module down
    modules = {}
    current = None
    for line in path.read_text(errors="replace").splitlines():
        line = re.sub(r"\(\*.*?\*\)", "", line)
        start = re.match(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", line)
        if start:
            current = start.group(1)
            modules[current] = Counter()
            continue
        if re.match(r"^\s*endmodule", line):
            current = None
            continue
        match = INSTANCE.match(line)
        if current is not None and match and match.group(1) not in KEYWORDS:
            modules[current][match.group(1)] += 1
    if not modules:
        raise Failure(f"{path} holds no module")

    used = {child for body in modules.values() for child in body}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top modules ({', '.join(tops[:4])})")

    masters = Counter()

    def expand(module, copies, depth):
        if depth > 64:
            raise Failure(f"{path}: the hierarchy below {module} does not end")
        for child, count in modules[module].items():
            # A module with no instance is a black box, such as a hardened block's stub
            if child in modules and modules[child]:
                expand(child, copies * count, depth + 1)
            else:
                masters[child] += copies * count

    expand(tops[0], 1, 0)
    return tops[0].lstrip("\\"), masters


def share(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    if path.suffix == ".odb":
        level, masters = masters_from_database(path)
    elif path.suffix == ".v":
        level, masters = masters_from_netlist(path)
    else:
        raise Failure(f"{path} is neither a database (.odb) nor a netlist (.v)")

    # Sort the instances into counted cells, physical-only cells and others
    counted = Counter()
    excluded = Counter()
    others = Counter()
    for name, count in masters.items():
        kind = KIT_CELL.search(name)
        if kind is None:
            others[name] += count
            continue
        physical = [label for label, pattern in EXCLUDED.items() if pattern.match(name)]
        if physical:
            excluded[physical[0]] += count
        else:
            counted[kind.group(1)] += count
    cells = sum(counted.values())
    if cells == 0:
        raise Failure(f"{path} holds no standard cell")
    percent = 100.0 * counted["SL"] / cells
    details = (f"{counted['SL']} SLVT, {counted['L']} LVT, {counted['R']} RVT of {cells} standard cells; "
               f"left out {excluded['tap']} taps, {excluded['fill']} fill, {excluded['decap']} decaps and "
               f"{sum(others.values())} macros and blocks")
    return level, percent, details


def check(paths):
    failures = 0
    for path in paths:
        try:
            level, percent, details = share(path)
        except Failure as failure:
            print(f"FAIL  {path}: {failure}", flush=True)
            failures += 1
            continue
        verdict = "PASS" if percent <= LIMIT_PERCENT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {level}: SLVT {percent:.2f}% (limit {LIMIT_PERCENT:.0f}%), from {path}", flush=True)
        print(f"      {details}", flush=True)
    return failures


def selftest():
    cases = sorted(CASES.glob("*.v")) + [CASES / "missing.odb", CASES / "missing.v"]
    accepted = 0
    for path in cases:
        print(f"slvt_share: bad input {path.name}", flush=True)
        if check([path]) == 0:
            accepted += 1
            print(f"ACCEPTED  {path.name}", flush=True)
    if accepted or len(cases) < 3:
        print(f"SLVT SELFTEST FAIL: {accepted} of {len(cases)} bad inputs accepted")
        return 1
    print(f"SLVT SELFTEST PASS: {len(cases)} bad inputs rejected")
    return 0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells at each level")
    parser.add_argument("files", nargs="*", type=Path, help="databases (.odb) or gate netlists (.v)")
    parser.add_argument("--selftest", action="store_true", help="run the bad inputs of tests/cases/slvt_share")
    arguments = parser.parse_args()

    if arguments.selftest:
        return selftest()
    paths = arguments.files or [ROOT / "build" / level / "final.odb" for level in LEVELS]
    failures = check(paths)
    if failures:
        print(f"SLVT FAIL: {failures} of {len(paths)} files over the limit or not measured")
        return 1
    print(f"SLVT PASS: {len(paths)} files, each within {LIMIT_PERCENT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
