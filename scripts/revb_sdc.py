#!/usr/bin/env python3
"""Revision B's constraints as each mode reads them.

The sign-off command binds the first clock entry that matches, and the locked
limits come first, so it holds revision B's SDC only to the base revision's
hold uncertainty (0.04 ns) and transition (1.2 ns). This check reads each
mode's SDC files in order, a later command replacing an earlier one on the
same object, and fails unless every clock that the mode creates has at least
the hold uncertainty given, and the design and the clock paths have at most
the transition given. A clock uncertainty or transition command in a form
that it does not read fails the check. Exit 0 on a pass, 1 on a miss, 2 when
it cannot run.
"""

import argparse
import re
import shlex
import sys

CLOCK = re.compile(r"^create_clock\b")
GENERATED = re.compile(r"^create_generated_clock\b")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty\b")
TRANSITION = re.compile(r"^set_max_transition\b")


class CannotRun(Exception):
    pass


def commands(path):
    """The file's commands, continuation lines joined and comments left out."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"{path}: {error}")
    joined = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(joined.split("\n"), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def words(line):
    """Tcl words, with a bracketed command kept as one word."""
    return shlex.split(line.replace("[", '"[').replace("]", ']"'))


def read_mode(files):
    clocks = {}                  # name: hold uncertainty, None until set
    design = None                # max transition on the design
    clock_path = None            # max transition on the clock paths
    misses = []
    for path in files:
        for number, line in commands(path):
            where = f"{path}:{number}"
            if GENERATED.match(line):
                misses.append(f"{where}: a generated clock, which this check does not read: {line}")
            elif CLOCK.match(line):
                parts = words(line)
                if "-name" not in parts:
                    misses.append(f"{where}: a clock without -name: {line}")
                    continue
                clocks[parts[parts.index("-name") + 1]] = None
            elif UNCERTAINTY.match(line):
                found = re.fullmatch(r"set_clock_uncertainty\s+(-setup\s+|-hold\s+)?([0-9.]+)\s+\[get_clocks\s+\{?(\S+?)\}?\]",
                                     line)
                if not found:
                    misses.append(f"{where}: unread form: {line}")
                    continue
                kind, value, name = found.groups()
                if kind is None or kind.strip() == "-hold":
                    if name not in clocks:
                        misses.append(f"{where}: clock {name} is not created before its uncertainty")
                        continue
                    clocks[name] = float(value)
            elif TRANSITION.match(line):
                found = re.fullmatch(r"set_max_transition\s+(-clock_path\s+)?([0-9.]+)\s+\[(current_design|all_clocks)\]", line)
                if not found:
                    misses.append(f"{where}: unread form: {line}")
                    continue
                clock_option, value, target = found.groups()
                if clock_option and target == "all_clocks":
                    clock_path = float(value)
                elif not clock_option and target == "current_design":
                    design = float(value)
                else:
                    misses.append(f"{where}: unread form: {line}")
    return clocks, design, clock_path, misses


def run(args):
    failed = False
    for spec in args.mode:
        if "=" not in spec:
            raise CannotRun(f"--mode {spec}: expected NAME=FILE,FILE")
        mode, files = spec.split("=", 1)
        clocks, design, clock_path, misses = read_mode(files.split(","))
        if not clocks:
            misses.append("no clock is created")
        for name, hold in sorted(clocks.items()):
            if hold is None:
                misses.append(f"clock {name} has no hold uncertainty")
            elif hold < args.hold - 1e-9:
                misses.append(f"clock {name}: hold uncertainty {hold} ns, at least {args.hold}")
            else:
                print(f"{mode}: clock {name} hold uncertainty {hold} ns (at least {args.hold})")
        for label, value in (("design", design), ("clock paths", clock_path)):
            if value is None:
                misses.append(f"no maximum transition on the {label}")
            elif value > args.max_transition + 1e-9:
                misses.append(f"maximum transition on the {label} {value} ns, at most {args.max_transition}")
            else:
                print(f"{mode}: maximum transition on the {label} {value} ns (at most {args.max_transition})")
        for miss in misses:
            print(f"FAIL {mode}: {miss}")
        failed = failed or bool(misses)
    print("FAIL revision B constraints" if failed else "PASS revision B constraints")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--mode", action="append", required=True, help="NAME=FILE,FILE,... in the order read")
    parser.add_argument("--hold", type=float, required=True, help="least hold uncertainty, ns")
    parser.add_argument("--max-transition", type=float, required=True, help="largest maximum transition, ns")
    args = parser.parse_args()
    try:
        code = run(args)
    except CannotRun as error:
        print(f"revb_sdc: cannot run: {error}")
        code = 2
    sys.exit(code)


if __name__ == "__main__":
    main()
