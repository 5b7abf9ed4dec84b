#!/usr/bin/env python3
# Read latency and bank arbitration check
#
# Usage: scripts/measure_latency.py [--rtl DIR] [--selftest]

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "measure" / "latency"
CASES = ROOT / "tests" / "cases" / "latency"
PERIOD_NS = "0.943"

# The specification's bound on a bank read, in cycles
READ_BOUND = 8

# Files whose assertions carry the two targets
CHECKED = ("wau_top.sv", "wau_bank_arbiter.sv")


class Failure(Exception):
    pass


def say(message):
    print(f"latency: {message}", flush=True)


def sources(rtl):
    files = [rtl / "wau_pkg.sv"]
    files += [path for path in sorted(rtl.glob("*.sv")) if path.name != "wau_pkg.sv"]
    files += sorted((rtl / "models").glob("*.sv"))
    files += sorted((ROOT / "tb" / "models").glob("*.sv"))
    return files + [ROOT / "tb" / "wau_tb_pkg.sv", ROOT / "tb" / "wau_tb.sv"]


def build(rtl, out, assertions=True):
    # Count lines only in the two checked files, because line coverage of the whole design
    # multiplies the C++ build time by thirty.
    out.mkdir(parents=True, exist_ok=True)
    files = sources(rtl)
    config = out / "coverage.vlt"
    lines = ["`verilator_config"]
    for path in files:
        if path.name not in CHECKED:
            lines.append(f'coverage_off -file "{path}"')
    config.write_text("\n".join(lines) + "\n")

    command = ["verilator", "--binary", "--timing", "--coverage-line", "-j", "2", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "wau_tb", "-Mdir", str(out / "obj"),
               "-o", "wau_tb", str(config)] + [str(path) for path in files]
    command.insert(1, "--assert" if assertions else "--no-assert")
    say(f"building the bench from {rtl} into {out}")
    shutil.rmtree(out / "obj", ignore_errors=True)
    with open(out / "build.log", "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failure(f"Verilator build failed, see {out / 'build.log'}")


def run(out, extra=()):
    coverage = out / "coverage.dat"
    coverage.unlink(missing_ok=True)
    log = out / "workload.log"
    say(f"running +test=workload, log {log}")
    command = [str(out / "obj" / "wau_tb"), "+test=workload", f"+period_ns={PERIOD_NS}",
               f"+verilator+coverage+file+{coverage}", *extra]
    (out / "workload.cmd").write_text(" ".join(command) + "\n")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=600).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return log, coverage, status


def assertion_lines(rtl, name):
    path = rtl / name
    if not path.is_file():
        raise Failure(f"{path} is missing")
    found = []
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        match = re.search(r"\bassert\s*\((.*)\);", text)
        if match:
            found.append((number, match.group(1)))
    if not found:
        raise Failure(f"{name} holds no assertion")
    return found


def read_constant(rtl, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", (rtl / "wau_top.sv").read_text())
    if not match:
        raise Failure(f"wau_top.sv does not define {name}")
    return int(match.group(1))


def read_coverage(path):
    # Each record is C '<key>\x02<value>\x01...' count
    if not path.is_file():
        raise Failure(f"coverage file {path} is missing")
    text = path.read_text(errors="replace").splitlines()
    if not text or not text[0].startswith("# SystemC::Coverage"):
        raise Failure(f"{path} is not a Verilator coverage file")
    points = []
    for line in text[1:]:
        match = re.fullmatch(r"C '(.*)' (\d+)", line)
        if not match:
            raise Failure(f"{path}: cannot read '{line[:60]}'")
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
        spans = []
        for part in fields.get("S", fields.get("l", "")).split(","):
            if re.fullmatch(r"\d+(-\d+)?", part):
                first, _, last = part.partition("-")
                spans.append((int(first), int(last or first)))
        points.append((Path(fields.get("f", "")).name, spans, fields.get("h", ""), int(match.group(2))))
    return points


def evaluations(points, name, line):
    # Take the innermost block or branch that holds the line
    best = None
    for file, spans, _, count in points:
        if file != name:
            continue
        for first, last in spans:
            if first <= line <= last and (best is None or last - first < best[0]):
                best = (last - first, count)
    if best is None:
        raise Failure(f"no coverage point holds {name}:{line}")
    return best[1]


def judge(rtl, model, log, coverage, status):
    # Check that the run passed
    if not log.is_file():
        raise Failure(f"log {log} is missing")
    text = log.read_text(errors="replace").splitlines()
    failed = [line for line in text if "Assertion failed" in line or "BENCH FAIL" in line or "%Error" in line]
    if failed:
        raise Failure(f"the workload run failed: {failed[0].strip()}")
    closing = [line for line in text if not line.startswith("- ")]
    if status != 0 or not closing or closing[-1].strip() != "BENCH PASS":
        raise Failure(f"the workload run did not end in BENCH PASS (exit status {status})")
    say("workload run: BENCH PASS")

    # Check that neither the command line nor the bench switches assertions off
    command = log.with_suffix(".cmd")
    if not command.is_file() or "+verilator+noassert" in command.read_text():
        raise Failure(f"{command} is missing or switches assertions off")
    for bench_file in (ROOT / "tb" / "wau_tb.sv", ROOT / "tb" / "wau_tb_pkg.sv"):
        if re.search(r"\$assert(off|kill|control)", bench_file.read_text()):
            raise Failure(f"{bench_file.name} switches assertions off")

    # Check that every assertion was compiled into the model
    generated = "".join(path.read_text(errors="replace") for path in sorted((model / "obj").glob("*.cpp")))
    if not generated:
        raise Failure(f"no generated model in {model / 'obj'}")
    points = read_coverage(coverage)
    counts = {}
    for name in CHECKED:
        for line, expression in assertion_lines(rtl, name):
            if f"{name}:{line}: Assertion failed" not in generated:
                # Verilator drops an assertion on constants that holds
                if re.fullmatch(r"[A-Z0-9_\s<=>+\-]+", expression):
                    say(f"{name}:{line} holds on constants ({expression})")
                    continue
                raise Failure(f"{name}:{line} is not in the model: assertions are off")
            counts[(name, line)] = evaluations(points, name, line)
            say(f"{name}:{line} evaluated {counts[(name, line)]} times: assert ({expression})")

    # Check that every assertion was evaluated
    silent = [f"{name}:{line}" for (name, line), count in counts.items() if count == 0]
    if silent:
        raise Failure(f"assertions never evaluated: {', '.join(silent)}")

    # Check that requests met contention
    source = (rtl / "wau_bank_arbiter.sv").read_text().splitlines()
    wait_lines = [number for number, text in enumerate(source, start=1) if "waited[k] + 1'b1" in text]
    if not wait_lines:
        raise Failure("wau_bank_arbiter.sv has no wait counter")
    waits = evaluations(points, "wau_bank_arbiter.sv", wait_lines[0])
    if waits == 0:
        raise Failure("no request ever waited, so the round-robin bound was not exercised")

    # Check the stated latency against the bound
    latency = read_constant(rtl, "READ_LATENCY")
    bound = read_constant(rtl, "READ_BOUND")
    if bound != READ_BOUND or latency > READ_BOUND:
        raise Failure(f"read latency {latency} and bound {bound} in the RTL, against the specification's "
                      f"{READ_BOUND}")
    top = min(count for (name, _), count in counts.items() if name == "wau_top.sv")
    arbiter = min(count for (name, _), count in counts.items() if name == "wau_bank_arbiter.sv")
    return (f"read latency {latency} cycles (bound {READ_BOUND}) held in {top} cycles; one-cycle round-robin "
            f"grants held in {arbiter} arbiter cycles, with {waits} request cycles spent waiting")


def measure(rtl, out, assertions=True):
    build(rtl, out, assertions)
    log, coverage, status = run(out)
    return judge(rtl, out, log, coverage, status)


def expect_failure(name, action):
    try:
        result = action()
    except Failure as failure:
        print(f"REJECTED  {name}: {failure}", flush=True)
        return True
    print(f"ACCEPTED  {name}: {result}", flush=True)
    return False


def edited_copy(script, out):
    # The sed script's name gives the file that it edits: NAME.CASE.sed edits NAME.sv
    rtl = out / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", rtl)
    target = rtl / (script.name.split(".")[0] + ".sv")
    before = target.read_text()
    subprocess.run(["sed", "-i", "-f", str(script), str(target)], check=True)
    if target.read_text() == before:
        raise RuntimeError(f"{script.name} changed nothing in {target.name}")
    return rtl


def selftest():
    say("self-test: the design as it stands must pass")
    good = BUILD / "run"
    print(f"PASS  {measure(ROOT / 'rtl', good)}", flush=True)
    log = good / "workload.log"
    coverage = good / "coverage.dat"

    rejected = []
    for script in sorted(CASES.glob("*.sed")):
        out = BUILD / "selftest" / script.stem
        rtl = edited_copy(script, out)
        rejected.append(expect_failure(script.name, lambda: measure(rtl, out)))
        shutil.rmtree(out / "obj", ignore_errors=True)
    out = BUILD / "selftest" / "no_assert"
    rejected.append(expect_failure("bench built with --no-assert",
                                   lambda: measure(ROOT / "rtl", out, assertions=False)))
    shutil.rmtree(out / "obj", ignore_errors=True)
    out = BUILD / "selftest" / "noassert_plusarg"
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(good / "obj", out / "obj", symlinks=True)
    rejected.append(expect_failure("run with +verilator+noassert", lambda: judge(
        ROOT / "rtl", out, *run(out, ["+verilator+noassert"]))))
    rejected.append(expect_failure("failed_assertion.log", lambda: judge(
        ROOT / "rtl", good, CASES / "failed_assertion.log", coverage, 0)))
    rejected.append(expect_failure("garbled_coverage.dat", lambda: judge(
        ROOT / "rtl", good, log, CASES / "garbled_coverage.dat", 0)))
    rejected.append(expect_failure("missing coverage file", lambda: judge(
        ROOT / "rtl", good, log, good / "missing.dat", 0)))
    rejected.append(expect_failure("missing log", lambda: judge(
        ROOT / "rtl", good, good / "missing.log", coverage, 0)))

    if all(rejected):
        print(f"LATENCY SELFTEST PASS: {len(rejected)} bad inputs rejected")
        return 0
    print(f"LATENCY SELFTEST FAIL: {rejected.count(False)} of {len(rejected)} bad inputs accepted")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Read latency and bank arbitration from the RTL assertions")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL directory (default rtl/)")
    parser.add_argument("--selftest", action="store_true", help="run the bad inputs of tests/cases/latency")
    arguments = parser.parse_args()

    if arguments.selftest:
        return selftest()
    try:
        result = measure(arguments.rtl.resolve(), BUILD / "run")
    except Failure as failure:
        print(f"LATENCY FAIL: {failure}")
        return 1
    print(f"LATENCY PASS: {result}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
