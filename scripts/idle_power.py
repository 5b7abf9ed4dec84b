#!/usr/bin/env python3
# Idle standard-cell power against full load
#
# Usage: scripts/idle_power.py [--synth] [--windows FILE] [--reuse-activity] [--selftest]

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUPPORT_DIR = ROOT / "scripts" / "idle_power"
CASES = ROOT / "tests" / "cases" / "idle_power"
BUILD = ROOT / "build" / "measure" / "idle_power"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
PERIOD_NS = "0.943"
SCOPE = "wau_power_tb/bench/dut"
MACROS = ("fakeram_256x128", "fakeregfile_64x64")
PARTITIONS = ("u_partition_nw", "u_partition_ne", "u_partition_sw", "u_partition_se")
LEVELS = ("wau_partition", "wau_top")

# The specification's limit, idle against full load
LIMIT_PERCENT = 15.0

# Least share of pins whose activity comes from the simulation
ANNOTATED_PERCENT = 95.0


class Failure(Exception):
    pass


def say(message):
    print(f"idle_power: {message}", flush=True)


def run(command, log, timeout, env=None):
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=env).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise Failure(f"{command[0]} could not start: {error}")


def inputs(synthesized):
    # Return renamed copies of the netlists and parasitics, which the simulation and OpenSTA both read
    if synthesized:
        netlists = [ROOT / "build" / level / "1_synth.v" for level in LEVELS]
        spefs = None
    else:
        netlists = [ROOT / "build" / "signoff" / level / "layout" / "final.v" for level in LEVELS]
        spefs = []
        for level in LEVELS:
            found = [path for corner in ("TT", "TC")
                     for path in [ROOT / "build" / "signoff" / level / "parasitics" / f"{corner}.spef"]
                     if path.is_file()]
            if not found:
                raise Failure(f"no typical parasitics of {level} under build/signoff/{level}/parasitics")
            spefs.append(found[0])
    for path in netlists:
        if not path.is_file():
            raise Failure(f"netlist {path} is missing")
    return renamed_inputs(netlists, spefs, BUILD / ("renamed_synth" if synthesized else "renamed"))


ESCAPED = re.compile(r"\\(\S+)")


def flat_name(name):
    # Replace the hierarchy divider in a flat name with a period, as synthesis itself names flattened objects
    # OpenSTA's SAIF reader takes neither a '/' nor a backslash in a name (error 169), so a name such as
    # clkbuf_0_u_slice/_0565_ cannot be annotated as it stands, escaped or not.
    return name.replace("/", ".")


def rename_netlist(source, target):
    text = source.read_text()
    names = set(ESCAPED.findall(text))
    renamed = {name: flat_name(name) for name in names if "/" in name}

    # Stop on a new name that another object already has
    # A new name holds a period, so it can only meet an escaped name.
    owners = {name: name for name in names if name not in renamed}
    for name, new in sorted(renamed.items()):
        if new in owners:
            raise Failure(f"{source}: renaming {name} to {new} collides with {owners[new]}")
        owners[new] = name

    text = ESCAPED.sub(lambda match: "\\" + renamed.get(match.group(1), match.group(1)), text)
    target.write_text(text)
    say(f"{source}: {len(renamed)} names that hold the hierarchy divider renamed into {target}")
    return set(renamed.values())


SPEF_HEADER = re.compile(r"\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|"
                         r"[TCRL]_UNIT)\b")


def rename_spef(source, target, netlist_names):
    # Rename the same names in the parasitics, where a period is written escaped
    with open(source) as handle:
        header = handle.read(4000)
    divider = re.search(r"^\*DIVIDER (\S)", header, re.M)
    if not divider:
        raise Failure(f"{source} gives no *DIVIDER")
    flat = "\\/" if divider.group(1) == "/" else "/"
    renamed = set()
    kept = set()
    lines = 0
    section = "header"
    with open(source) as handle, open(target, "w") as out:
        for number, line in enumerate(handle, 1):
            if section == "header" and not SPEF_HEADER.match(line) and line.strip():
                section = "names" if line.startswith("*NAME_MAP") else "nets"
            elif section == "names" and line.startswith("*") and not re.match(r"\*\d+ ", line):
                section = "nets"
            if section == "header" or line.startswith("//"):
                out.write(line)
                continue
            holds_divider = flat in line
            if holds_divider:
                line = line.replace(flat, "\\.")
                lines += 1

            # Check each renamed entry of the name map against the names renamed in the netlist
            # The map also names physical cells that the netlist leaves out, so only renamed names are looked up.
            entry = re.match(r"\*\d+ (\S+)$", line) if section == "names" else None
            if entry:
                name = re.sub(r"\\(.)", r"\1", entry.group(1))
                if not holds_divider:
                    kept.add(name)
                elif name in netlist_names:
                    renamed.add(name)
                else:
                    raise Failure(f"{source} line {number}: {name} is not a name renamed in the netlist")
            out.write(line)

    # Stop on a new name that the parasitics already have
    collisions = sorted(renamed & kept)
    if collisions:
        raise Failure(f"{source}: renamed names collide with names already there ({len(collisions)}, such as "
                      f"{collisions[0]})")
    say(f"{source}: {len(renamed)} mapped names and {lines} lines that hold the hierarchy divider renamed into "
        f"{target}")
    return target


def renamed_inputs(netlists, spefs, out):
    out.mkdir(parents=True, exist_ok=True)
    copies = [out / f"{level}.v" for level in LEVELS]
    known = [rename_netlist(netlist, copy) for netlist, copy in zip(netlists, copies)]
    if spefs is None:
        return copies, None
    return copies, [rename_spef(spef, out / f"{level}.spef", names)
                    for spef, level, names in zip(spefs, LEVELS, known)]


def liberty_files():
    # Take the typical corner of every threshold voltage, as the flow's typical view does
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
            if not found:
                raise Failure(f"the kit has no typical {group} {vt} Liberty")
            files.append(found[0])
    return files + [KIT / "lib" / "NLDM" / f"{macro}.lib" for macro in MACROS]


def cell_models(netlists, out):
    # Write Verilog models of the kit cells from their Liberty functions
    models = out / "cells.v"
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files()
                     if path.name.startswith("asap7sc7p5t"))
    if run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {models}"], out / "cells.log", 600) != 0:
        raise Failure(f"yosys could not write the cell models, see {out / 'cells.log'}")
    defined = set(re.findall(r"^module (\S+)\(", models.read_text(), re.M))

    # Clock gates have no Liberty function, so they take the project's gate model, and cells with no
    # pins at all get an empty module
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
    gate = (ROOT / "tb" / "models" / "ICGx2_ASAP7_75t_R.sv").read_text()
    extra = []
    for cell in sorted(used - defined):
        if cell.startswith("ICG"):
            extra.append(gate.replace("ICGx2_ASAP7_75t_R", cell))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            extra.append(f"module {cell};\nendmodule\n")
        else:
            raise Failure(f"no model for kit cell {cell}")
    (out / "extra_cells.sv").write_text("\n".join(extra))
    return [models, out / "extra_cells.sv"]


def model(netlists, out):
    out.mkdir(parents=True, exist_ok=True)
    models = cell_models(netlists, out)
    sources = (models + [ROOT / "rtl" / "models" / f"{macro}.sv" for macro in MACROS] + netlists
               + [ROOT / "rtl" / "wau_pkg.sv", ROOT / "tb" / "wau_tb_pkg.sv", ROOT / "tb" / "wau_tb.sv",
                  SUPPORT_DIR / "wau_power_tb.sv"])

    # Trace names that begin with an underscore too, because synthesis names most cells and nets so
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", "8", "--timescale",
               "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "wau_power_tb", "-Mdir",
               str(out / "obj"), "-o", "wau_power_tb"] + [str(path) for path in sources]

    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(path.read_bytes())
    return command, digest.hexdigest()


def build(netlists, out):
    # Skip the build when neither a source nor the command has changed, because a gate-level model takes long
    command, digest = model(netlists, out)
    stamp = out / "sources.sha256"
    binary = out / "obj" / "wau_power_tb"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest:
        say(f"gate-level model in {out} is up to date")
        return binary, digest

    say(f"building the gate-level model with Verilator into {out}")
    shutil.rmtree(out / "obj", ignore_errors=True)
    stamp.unlink(missing_ok=True)
    if run(command, out / "build.log", 14400) != 0:
        raise Failure(f"Verilator build failed, see {out / 'build.log'}")

    # Keep the binary alone, because the generated C++ and objects take gigabytes
    for path in (out / "obj").iterdir():
        if path != binary:
            path.unlink()
    stamp.write_text(digest)
    return binary, digest


def read_windows(*paths):
    # A later file overrides the figures of an earlier one
    figures = {}
    for path in paths:
        for line in path.read_text(errors="replace").splitlines():
            match = re.match(r"FIGURE (\w+) ([-0-9.eE+]+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    windows = {}
    for name in ("busy", "idle"):
        start = figures.get(f"{name}_start_ns")
        end = figures.get(f"{name}_end_ns")
        if start is None or end is None or end <= start:
            raise Failure(f"{paths[-1]} gives no {name} window (FIGURE {name}_start_ns and {name}_end_ns)")
        windows[name] = (start, end)
    return windows


def simulate(binary, out, windows_file):
    # Run the whole workload first: it must pass, and it gives the windows
    log = out / "workload.log"
    say(f"running +test=workload on the netlists, log {log}")
    status = run([str(binary), "+test=workload", f"+period_ns={PERIOD_NS}"], log, 7200)
    lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    if status != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        raise Failure(f"the workload did not pass on the netlists (exit status {status}), see {log}")
    windows = read_windows(log, windows_file) if windows_file else read_windows(log)

    # Dump from time zero to each end of each window
    dumps = {}
    for name, (start, end) in windows.items():
        for edge, time in (("start", start), ("end", end)):
            dump = out / f"{name}_{edge}.saif"
            say(f"dumping activity up to the {name} window's {edge}, {time:.3f} ns")
            status = run([str(binary), "+test=workload", f"+period_ns={PERIOD_NS}", f"+activity_file={dump}",
                          f"+activity_end_ns={time}"], out / f"{name}_{edge}.log", 7200)
            if status != 0 or not dump.is_file():
                raise Failure(f"the dump to {time} ns failed (exit status {status}), see {dump.with_suffix('.log')}")
            dumps[(name, edge)] = dump

    # Take each window as the difference of its two dumps
    # A dump that starts late counts a toggle on every net that is high at its start, so both begin at zero.
    activity = {}
    for name, (start, end) in windows.items():
        activity[name] = difference(dumps[(name, "start")], dumps[(name, "end")], out / f"{name}.saif",
                                    round(1000 * (end - start)))

        # Check that the dump holds every edge of the clock at a partition's port
        clock = f"{SCOPE}/{PARTITIONS[0]}/clk"
        toggles = [values[2] for _, _, _, key, values in walk(activity[name]) if key == clock]
        expected = 2 * (end - start) / float(PERIOD_NS)
        if len(toggles) != 1 or abs(toggles[0] - expected) > 0.01 * expected:
            raise Failure(f"the {name} window holds {toggles} toggles of {clock} instead of {expected:.0f}")
    for dump in dumps.values():
        dump.unlink()
    return windows, activity


NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)$")


def walk(path):
    # Yield every line with what it holds and the instances around it
    blocks = []
    for line in open(path):
        text = line.strip()
        kind = "other"
        if text.startswith("(INSTANCE"):
            blocks.append(text.split()[1])
            kind = "instance"
        elif text == "(NET" or text.startswith("(SAIFILE"):
            blocks.append(None)
            kind = "net" if text == "(NET" else "other"
        elif text == ")":
            if not blocks:
                raise Failure(f"{path} has an unmatched ')'")
            kind = "other" if len(blocks) == 1 else "instance" if blocks[-1] else "net"
            instances = [name for name in blocks if name]
            blocks.pop()
            yield line, kind, instances, None, None
            continue
        instances = [name for name in blocks if name]
        net = NET.match(text)
        if net:
            key = "/".join(instances + [net.group(1)])
            yield line, "net", instances, key, tuple(int(net.group(index)) for index in (2, 3, 4))
        else:
            yield line, kind, instances, None, None
    if blocks:
        raise Failure(f"{path} ends inside a block")


def difference(early, late, window, duration):
    # Keep only the design's own instances, each net with the change between the two dumps
    with open(late) as handle:
        if "(TIMESCALE 1ps)" not in handle.read(400):
            raise Failure(f"{late} is not a SAIF file in ps")
    scope = SCOPE.split("/")
    before = {key: values for _, _, _, key, values in walk(early) if key}
    nets = 0
    with open(window, "w") as target:
        for line, kind, instances, key, values in walk(late):
            inside = instances[:len(scope)] == scope
            if kind == "instance" and not inside and instances != scope[:len(instances)]:
                continue
            if kind == "net" and not inside:
                continue
            if line.startswith("(DURATION"):
                line = f"(DURATION {duration})\n"
            if key:
                low, high, toggles = (now - then for now, then in zip(values, before.get(key, (0, 0, 0))))
                if min(low, high, toggles) < 0 or abs(low + high - duration) > 1:
                    raise Failure(f"{early} and {late} disagree on {key}")
                name = NET.match(line.strip()).group(1)
                indent = line[:len(line) - len(line.lstrip())]
                line = f"{indent}({name} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n"
                nets += 1
            target.write(line)
    if nets == 0:
        raise Failure(f"{late} holds no net below {SCOPE}")
    return window


def power(netlists, spefs, activity, log):
    env = dict(os.environ)
    env.update({
        "POWER_LIBERTY": " ".join(str(path) for path in liberty_files()),
        "POWER_NETLISTS": " ".join(str(path) for path in netlists),
        "POWER_SDC": str(ROOT / "constraints" / "wau_top.func.sdc"),
        "POWER_SPEF_TOP": str(spefs[1]) if spefs else "",
        "POWER_SPEF_PARTITION": str(spefs[0]) if spefs else "",
        "POWER_SCOPE": SCOPE,
        "POWER_SAIF": str(activity),
        "POWER_MACROS": " ".join(MACROS),
    })
    status = run(["sta", "-no_splash", "-exit", str(SUPPORT_DIR / "power.tcl")], log, 3600, env)
    text = log.read_text(errors="replace")
    if status != 0 or re.search(r"^Error", text, re.M):
        raise Failure(f"OpenSTA failed on {activity.name} (exit status {status}), see {log}")

    # Count annotated pins and read the sums
    counts = {key: int(value) for key, value in re.findall(r"^\s*(\w+)\s+(\d+)\s*$", text, re.M)}
    pins = sum(counts.values())
    annotated = 100.0 * counts.get("saif", 0) / pins if pins else 0.0
    if annotated < ANNOTATED_PERCENT:
        raise Failure(f"only {annotated:.1f}% of pins have activity from {activity.name} "
                      f"(at least {ANNOTATED_PERCENT:.0f}%), see {log}")
    cells = re.search(r"^POWER cells (\d+) ([0-9.]+)$", text, re.M)
    macros = re.search(r"^POWER macros (\d+) ([0-9.]+)$", text, re.M)
    if not cells or not macros or int(cells.group(1)) == 0:
        raise Failure(f"no power figures in {log}")
    return float(cells.group(2)), float(macros.group(2)), annotated


def measure(synthesized, windows_file=None, out=None, netlists=None, reuse=False):
    out = out or BUILD / ("run_synth" if synthesized else "run")
    if netlists is None:
        netlists, spefs = inputs(synthesized)
    else:
        spefs = None
        missing = [str(path) for path in netlists if not path.is_file()]
        if missing:
            raise Failure(f"netlist {missing[0]} is missing")
        netlists, _ = renamed_inputs(netlists, None, out / "renamed")
    out.mkdir(parents=True, exist_ok=True)
    model_dir = BUILD / ("model_synth" if synthesized else "model_final")
    stamp = out / "model.sha256"
    if reuse:
        # Take the windows and their activity from the last run in the same folder, made by the same model
        _, digest = model(netlists, model_dir)
        if not stamp.is_file() or stamp.read_text().strip() != digest:
            raise Failure(f"the activity in {out} was not written by the current gate-level model "
                          f"({stamp} is missing or differs), so run without --reuse-activity")
        log = out / "workload.log"
        if not log.is_file():
            raise Failure(f"no earlier run to reuse: {log} is missing")
        windows = read_windows(log, windows_file) if windows_file else read_windows(log)
        activity = {}
        for name in windows:
            activity[name] = out / f"{name}.saif"
            if not activity[name].is_file():
                raise Failure(f"no earlier run to reuse: {activity[name]} is missing")
        say(f"reusing the windows and activity of the earlier run in {out}")
    else:
        binary, digest = build(netlists, model_dir)
        stamp.unlink(missing_ok=True)
        windows, activity = simulate(binary, out, windows_file)
        stamp.write_text(digest)

    results = {}
    for name in ("busy", "idle"):
        say(f"timing power of the {name} window with OpenSTA")
        results[name] = power(netlists, spefs, activity[name], out / f"{name}.power.log")
        cells_mw, macros_mw, annotated = results[name]
        start, end = windows[name]
        say(f"{name}: {cells_mw:.3f} mW standard cells, {macros_mw:.3f} mW macros left out, "
            f"{annotated:.1f}% of pins annotated, {start:.1f} to {end:.1f} ns")
    share = 100.0 * results["idle"][0] / results["busy"][0]
    source = ("synthesized netlists, without parasitics or clock tree" if synthesized
              else "final netlists with typical parasitics")
    summary = (f"idle {results['idle'][0]:.3f} mW against full load {results['busy'][0]:.3f} mW of standard-cell "
               f"power: {share:.1f}% (limit {LIMIT_PERCENT:.0f}%), typical corner, {source}")
    if share > LIMIT_PERCENT:
        raise Failure(summary)
    return summary


def expect_failure(name, action):
    try:
        result = action()
    except Failure as failure:
        print(f"REJECTED  {name}: {failure}", flush=True)
        return True
    print(f"ACCEPTED  {name}: {result}", flush=True)
    return False


def selftest(synthesized):
    rejected = []

    # Take an idle window that lies inside the busy one
    windows = CASES / "idle_window_in_busy.txt"
    rejected.append(expect_failure(windows.name, lambda: measure(
        synthesized, windows, BUILD / "selftest" / "idle_window_in_busy")))

    # Read a bench log that gives no idle window
    rejected.append(expect_failure("no_idle_window.log", lambda: read_windows(CASES / "no_idle_window.log")))

    # Read activity that names no pin of the design
    netlists, spefs = inputs(synthesized)
    rejected.append(expect_failure("truncated.saif", lambda: power(
        netlists, spefs, CASES / "truncated.saif", BUILD / "selftest" / "truncated.power.log")))

    # Start from a netlist that does not exist
    missing = [BUILD / "selftest" / "missing" / "wau_partition.v", BUILD / "selftest" / "missing" / "wau_top.v"]
    rejected.append(expect_failure("missing netlist", lambda: measure(
        synthesized, None, BUILD / "selftest" / "missing", missing)))

    # Rename a netlist in which two flat names become one
    collision = CASES / "divider_collision.v"
    rejected.append(expect_failure(collision.name, lambda: rename_netlist(
        collision, BUILD / "selftest" / collision.name)))

    # Rename parasitics with a flat name that the netlist lacks, then with one that meets a name already there
    spef = CASES / "divider_collision.spef"
    rejected.append(expect_failure(f"{spef.name}, netlist without the name", lambda: rename_spef(
        spef, BUILD / "selftest" / spef.name, set())))
    rejected.append(expect_failure(f"{spef.name}, netlist with the name", lambda: rename_spef(
        spef, BUILD / "selftest" / spef.name, {"u_slice._0565_", "clkbuf_0_u_slice._0565_"})))

    # Reuse activity that an earlier gate-level model wrote
    stale = CASES / "stale_activity"
    rejected.append(expect_failure(stale.name, lambda: measure(synthesized, None, stale, reuse=True)))

    if all(rejected) and len(rejected) >= 3:
        print(f"IDLE POWER SELFTEST PASS: {len(rejected)} bad inputs rejected")
        return 0
    print(f"IDLE POWER SELFTEST FAIL: {rejected.count(False)} of {len(rejected)} bad inputs accepted")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load")
    parser.add_argument("--synth", action="store_true",
                        help="use the synthesized netlists, which have no parasitics and no clock tree")
    parser.add_argument("--windows", type=Path, help="take the FIGURE lines of the windows from this file")
    parser.add_argument("--selftest", action="store_true", help="run the bad inputs of tests/cases/idle_power")
    parser.add_argument("--reuse-activity", action="store_true",
                        help="time power from the windows and activity of the last run, without simulating again")
    arguments = parser.parse_args()

    if arguments.selftest:
        return selftest(arguments.synth)
    try:
        summary = measure(arguments.synth, arguments.windows, reuse=arguments.reuse_activity)
    except Failure as failure:
        print(f"IDLE POWER FAIL: {failure}")
        return 1
    print(f"IDLE POWER PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
