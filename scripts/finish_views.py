#!/usr/bin/env python3
"""Finish a block's timing view: lower its clock-to-output arcs to the shortest paths, and limit its inputs' slew.

OpenSTA's write_timing_model gives each output one clock-to-output arc, with the longest path's delay at every
corner. A top that reads the fast view then times hold from the block's slowest path. flow/scripts/abstract.tcl
writes, beside each view, the shortest minus the longest arrival at each output for a rising and a falling
output (ps); with --lower, this script adds that spread to the cell_rise and cell_fall tables of the output's
rising_edge arc from each clock pin named by --clock (clk unless given). An output that registers of two clocks
launch has an arc from each, and each is lowered by the spread over all registers, which brings it to or below its
own clock's shortest path: safe for hold, and pessimistic by the difference.

The model's input pins carry no slew limit either, so a top would drive them with any slew, while each leads to an
input buffer of the kit inside. With --input-max-transition, every input pin other than the clock gets that
max_transition, in ps, unless it has one.

Usage: finish_views.py VIEW.lib [--lower SHIFTS.tsv] [--input-max-transition PS] [--clock CLOCK]... [--out FILE]
       finish_views.py --selftest

The view is rewritten in place unless --out is given. It fails on a view whose time unit is not 1ps, a view that
was finished already, an arc without a spread, a spread without an arc, a spread above zero, a table left below
zero, an arc from a clock not named, two arcs of one output from one clock, a view without input pins to limit,
and on any line of either file that it can't read.
"""
import argparse
import os
import re
import sys
import tempfile

MARK = "/* finished by scripts/finish_views.py:"


class ViewError(Exception):
    pass


def read_shifts(path):
    shifts = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                raise ViewError(f"{path}:{number}: expected port, rise and fall, got {line!r}")
            port, rise, fall = fields
            if port in shifts:
                raise ViewError(f"{path}:{number}: {port} listed twice")
            values = {}
            for edge, text in (("rise", rise), ("fall", fall)):
                if text == "-":
                    continue
                try:
                    value = float(text)
                except ValueError:
                    raise ViewError(f"{path}:{number}: {edge} spread {text!r} is not a number")
                if value > 0.0:
                    raise ViewError(f"{path}:{number}: {port} {edge} spread {value} is above zero: the shortest "
                                    "path can't be longer than the longest")
                values[edge] = value
            if not values:
                raise ViewError(f"{path}:{number}: {port} has no spread")
            shifts[port] = values
    if not shifts:
        raise ViewError(f"{path}: no spreads")
    return shifts


def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ViewError(f"unbalanced braces from offset {start}")


def shift_values(group, shift, where):
    match = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', group)
    if not match:
        raise ViewError(f"{where}: no values")
    numbers = []
    for item in match.group(1).split(","):
        try:
            numbers.append(float(item))
        except ValueError:
            raise ViewError(f"{where}: value {item!r} is not a number")
    lowered = [value + shift for value in numbers]
    if min(lowered) < 0.0:
        raise ViewError(f"{where}: a delay falls below zero ({min(lowered):.3f})")
    text = ",".join(f"{value:.5f}" for value in lowered)
    return group[:match.start(1)] + text + group[match.end(1):]


def lower(view, shifts, clocks):

    out = []
    done = set()
    arcs = set()
    position = 0
    for pin in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', view):
        if pin.start() < position:
            continue
        name = pin.group(1)
        start = pin.end() - 1
        end = block_end(view, start)
        body = view[start:end]
        new_body = body
        for timing in list(re.finditer(r"timing\s*\(\s*\)\s*\{", body))[::-1]:
            t_start = timing.end() - 1
            t_end = block_end(body, t_start)
            group = body[t_start:t_end]
            related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?\s*;', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            if related and kind and kind.group(1) == "rising_edge" and related.group(1) not in clocks:
                # An arc left as it is would keep the longest path, which hides hold in the fast view.
                raise ViewError(f"pin {name}: clock-to-output arc from {related.group(1)}, a clock not named")
            if not related or not kind or related.group(1) not in clocks or kind.group(1) != "rising_edge":
                continue
            if name not in shifts:
                raise ViewError(f"pin {name}: clock-to-output arc without a spread")
            new_group = group
            for edge in ("rise", "fall"):
                table = re.search(rf"cell_{edge}\s*\([^)]*\)\s*\{{", new_group)
                if not table:
                    continue
                if edge not in shifts[name]:
                    raise ViewError(f"pin {name}: cell_{edge} without a {edge} spread")
                g_start = table.end() - 1
                g_end = block_end(new_group, g_start)
                lowered = shift_values(new_group[g_start:g_end], shifts[name][edge], f"pin {name} cell_{edge}")
                new_group = new_group[:g_start] + lowered + new_group[g_end:]
            for edge in shifts[name]:
                if not re.search(rf"cell_{edge}\s*\(", group):
                    raise ViewError(f"pin {name}: a {edge} spread without a cell_{edge} table")
            new_body = new_body[:t_start] + new_group + new_body[t_end:]
            # An output that registers of two clocks launch has an arc from each, and each is lowered by the
            # spread over all registers, which brings it to or below its own clock's shortest path.
            if (name, related.group(1)) in arcs:
                raise ViewError(f"pin {name}: two clock-to-output arcs from {related.group(1)}")
            arcs.add((name, related.group(1)))
            done.add(name)
        out.append(view[position:start])
        out.append(new_body)
        position = end
    out.append(view[position:])
    missing = sorted(set(shifts) - done)
    if missing:
        raise ViewError(f"spreads without a clock-to-output arc: {', '.join(missing[:5])}"
                        f"{' and more' if len(missing) > 5 else ''}")
    return "".join(out), len(arcs)


def limit_inputs(view, limit):
    """Give every input pin but the clock a max_transition of limit ps, unless it has one."""
    out = []
    position = 0
    count = 0
    for pin in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', view):
        if pin.start() < position:
            continue
        start = pin.end() - 1
        end = block_end(view, start)
        body = view[start:end]
        # Only the pin's own attributes count, not those of its timing groups.
        head = body.split("timing")[0]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", head)
        if direction and direction.group(1) == "input" and not re.search(r"clock\s*:\s*true", head) \
                and not re.search(r"max_transition\s*:", head):
            body = body[:direction.end()] + f"\n        max_transition : {limit:.1f};" + body[direction.end():]
            count += 1
        out.append(view[position:start])
        out.append(body)
        position = end
    out.append(view[position:])
    if count == 0:
        raise ViewError("no input pin to limit")
    return "".join(out), count


def finish(view, shifts, clocks, input_limit):
    if MARK in view:
        raise ViewError("the view was finished already")
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', view)
    if not unit or unit.group(1) != "1ps":
        raise ViewError(f"time unit {unit.group(1) if unit else 'missing'}, expected 1ps")
    if not re.search(r"library\s*\([^)]*\)\s*\{", view):
        raise ViewError("no library group")
    notes = []
    if shifts is not None:
        view, count = lower(view, shifts, clocks)
        notes.append(f"{count} clock-to-output arcs lowered to the shortest paths")
    if input_limit is not None:
        if input_limit <= 0:
            raise ViewError(f"input max_transition {input_limit} is not above zero")
        view, count = limit_inputs(view, input_limit)
        notes.append(f"{count} input pins limited to {input_limit:.1f} ps of slew")
    if not notes:
        raise ViewError("nothing to do: give --lower, --input-max-transition or both")
    header = re.search(r"library\s*\([^)]*\)\s*\{", view)
    text = view[:header.end()] + "\n  " + MARK + " " + "; ".join(notes) + " */" + view[header.end():]
    return text, notes


def run(view_path, shifts_path, clocks, out_path, input_limit=None):
    with open(view_path) as stream:
        view = stream.read()
    shifts = read_shifts(shifts_path) if shifts_path else None
    text, notes = finish(view, shifts, clocks, input_limit)
    target = out_path or view_path
    directory = os.path.dirname(os.path.abspath(target))
    handle, temporary = tempfile.mkstemp(dir=directory, suffix=".lib")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    umask = os.umask(0)
    os.umask(umask)
    os.chmod(temporary, 0o666 & ~umask)
    os.replace(temporary, target)
    print(f"finish_views: {view_path}: {'; '.join(notes)}; written to {target}")


def selftest():
    here = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "finish_views")
    cases = [
        ("good", "view.lib", "good.tsv", 320.0, True),
        ("second clock named", "view_two_clocks.lib", "two_clocks.tsv", None, True, ["clk", "cfg_clk"]),
        ("second clock not named", "view_two_clocks.lib", "two_clocks.tsv", None, False),
        ("two arcs from one clock", "view_same_clock_twice.lib", "two_clocks.tsv", None, False, ["clk", "cfg_clk"]),
        ("spread above zero", "view.lib", "positive.tsv", None, False),
        ("arc without a spread", "view.lib", "missing.tsv", None, False),
        ("spread without an arc", "view.lib", "extra.tsv", None, False),
        ("delay below zero", "view.lib", "too_far.tsv", None, False),
        ("unreadable line", "view.lib", "garbled.tsv", None, False),
        ("time unit in ns", "view_ns.lib", "good.tsv", None, False),
        ("finished already", "view_finished.lib", None, 320.0, False),
        ("no limit above zero", "view.lib", None, 0.0, False),
        ("nothing to do", "view.lib", None, None, False),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for name, view, shifts, limit, should_pass, *named in cases:
            clocks = named[0] if named else ["clk"]
            out = os.path.join(work, "out.lib")
            try:
                run(os.path.join(here, view), os.path.join(here, shifts) if shifts else None, clocks, out, limit)
                passed = True
                with open(out) as stream:
                    text = stream.read()
                if name == "good":
                    # d gets the limit; clk, a clock, and the outputs don't
                    if text.count("max_transition : 320.0;") != 1 or \
                            not re.search(r'pin\("d"\)\s*\{\s*direction : input;\s*max_transition : 320.0;', text):
                        print(f"selftest {name}: the input limit is not where it belongs")
                        passed = False
                    # q rises 300 - 20.5 and falls 310 - 12 at the first load; the clock pin's own arc stays
                    if "279.50000" not in text or "298.00000" not in text or MARK not in text:
                        print(f"selftest {name}: the lowered values are not in the output")
                        passed = False
                    if 'values("5.0");' not in text:
                        print(f"selftest {name}: the setup arc was changed")
                        passed = False
                if name == "second clock named" and ("393.00000" not in text or "401.00000" not in text
                                                     or "493.00000" not in text or "491.00000" not in text):
                    # r rises 400 - 7 and falls 410 - 9 at the first load from cfg_clk, and 500 - 7 and 500 - 9
                    # from clk
                    print(f"selftest {name}: the second clock's arc was not lowered")
                    passed = False
            except ViewError as error:
                passed = False
                print(f"selftest {name}: {error}")
            if passed != should_pass:
                failures += 1
                print(f"selftest {name}: FAIL (expected {'pass' if should_pass else 'failure'})")
            else:
                print(f"selftest {name}: as expected ({'passed' if passed else 'failed'})")
    if failures:
        print(f"finish_views selftest: {failures} cases not as expected")
        return 1
    print("finish_views selftest: all cases as expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("view", nargs="?")
    parser.add_argument("--lower", metavar="SHIFTS")
    parser.add_argument("--input-max-transition", type=float, metavar="PS")
    parser.add_argument("--clock", action="append", metavar="CLOCK",
                        help="a clock whose rising_edge arcs are lowered; may be given more than once (default clk)")
    parser.add_argument("--out")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.view:
        parser.error("a view is needed")
    try:
        run(args.view, args.lower, args.clock or ["clk"], args.out, args.input_max_transition)
    except (ViewError, OSError) as error:
        print(f"finish_views: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
