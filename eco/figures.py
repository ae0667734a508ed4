#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = {
    mode: [os.path.join(ROOT, "constraints", name + ".sdc")
           for name in (f"clocks_{mode}", f"mode_{mode}", "lsc", "scan", "revb")]
    for mode in ("func", "shift")
}
CORNERS = ("slow", "fast")
SLEW_LIMIT = 0.8                  # ns, revision B limit on core nets
TIMEOUT = 3600


class CannotRun(Exception):
    pass


def start(args, mode, corner, folder):
    out = os.path.join(folder, f"{mode}_{corner}.txt")
    env = dict(os.environ, ECO_CORNER=corner, ECO_DB=args.db, ECO_SPEF=getattr(args, corner),
               ECO_SDCS=" ".join(MODES[mode]), ECO_SLEW_LIMIT=str(SLEW_LIMIT), ECO_OUT=out)
    log = os.path.join(folder, f"{mode}_{corner}.log")
    command = ["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(ROOT, "eco", "measure.tcl")]
    process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=open(log, "w"), stderr=subprocess.STDOUT)
    return (mode, corner), process, out, log


def read(out):
    if not os.path.exists(out):
        raise CannotRun(f"{out} was not written")
    figures = {"OVER": []}
    for line in open(out):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "OVER":
            figures["OVER"].append((float(fields[2]), fields[1]))
        elif fields[0] == "WORST_SLEW":
            figures["WORST_SLEW"] = (float(fields[1]), fields[2] if len(fields) > 2 else "")
        elif fields[0] in ("SETUP", "HOLD", "SETUP_TNS"):
            figures[fields[0]] = float(fields[1])
        elif fields[0] in ("HOLD_MISSES", "NETS", "NETS_OVER"):
            figures[fields[0]] = int(fields[1])
        elif fields[0] == "END":
            figures["END"] = True
        else:
            raise CannotRun(f"{out}: unparsed line: {line.strip()}")
    missing = {"SETUP", "HOLD", "SETUP_TNS", "HOLD_MISSES", "NETS", "NETS_OVER", "WORST_SLEW", "END"} - set(figures)
    if missing:
        raise CannotRun(f"{out}: no {', '.join(sorted(missing))}")
    if figures["NETS"] == 0:
        raise CannotRun(f"{out}: no nets timed")
    return figures


def run(args):
    for path in (args.db, args.slow, args.fast):
        if not os.path.exists(path):
            raise CannotRun(f"{path} not found")
    results = {}
    with tempfile.TemporaryDirectory(prefix="eco_figures_") as folder:
        jobs = [start(args, mode, corner, folder) for mode in MODES for corner in CORNERS]
        for key, process, out, log in jobs:
            try:
                code = process.wait(timeout=TIMEOUT)
            except subprocess.TimeoutExpired:
                process.kill()
                raise CannotRun(f"{key}: openroad timed out after {TIMEOUT} s")
            if code != 0:
                raise CannotRun(f"{key}: openroad failed ({code}):\n" + open(log).read()[-2000:])
            results[key] = read(out)

    print(f"Layout: {args.db}")
    print(f"Parasitics: slow {args.slow}, fast {args.fast}")
    print(f"{'mode':6} {'corner':6} {'setup ns':>9} {'TNS ns':>8} {'hold ns':>8} {'hold misses':>11} "
          f"{'nets over ' + str(SLEW_LIMIT):>14} {'worst slew ns':>13}")
    for (mode, corner), figures in results.items():
        print(f"{mode:6} {corner:6} {figures['SETUP']:+9.3f} {figures['SETUP_TNS']:8.3f} {figures['HOLD']:+8.3f} "
              f"{figures['HOLD_MISSES']:11d} {figures['NETS_OVER']:9d} of {figures['NETS']:<6d}"
              f"{figures['WORST_SLEW'][0]:8.3f} {figures['WORST_SLEW'][1]}")
    slow = results[("func", "slow")]
    for slew, name in sorted(slow["OVER"], reverse=True)[:10]:
        print(f"  {slew:.3f} ns {name}")
    for (mode, corner), figures in results.items():
        print(f"FIGURE eco_setup_{mode}_{corner}_ns {figures['SETUP']:.4f}")
        print(f"FIGURE eco_hold_{mode}_{corner}_ns {figures['HOLD']:.4f}")
        print(f"FIGURE eco_nets_over_slew_{mode}_{corner} {figures['NETS_OVER']}")
        print(f"FIGURE eco_worst_slew_{mode}_{corner}_ns {figures['WORST_SLEW'][0]:.4f}")
    return results


def main():
    parser = argparse.ArgumentParser(description="Setup, hold with revision B's uncertainty and nets over 0.8 ns, "
                                                 "for each mode at the slow and fast corners.")
    parser.add_argument("--db", required=True, help="routed .odb")
    parser.add_argument("--slow", required=True, help="slow-corner SPEF of that layout")
    parser.add_argument("--fast", required=True, help="fast-corner SPEF of that layout")
    parser.add_argument("--check", action="store_true", help="fail on a setup or hold miss or a net over the limit")
    args = parser.parse_args()
    try:
        results = run(args)
    except (CannotRun, OSError, ValueError) as error:
        print(f"eco figures: cannot run: {error}")
        return 2
    if args.check:
        misses = [f"{mode} {corner}" for (mode, corner), figures in results.items()
                  if figures["SETUP"] < 0 or figures["HOLD"] < 0 or figures["NETS_OVER"] > 0]
        if misses:
            print("FAIL revision B targets missed in " + ", ".join(misses))
            return 1
        print("PASS revision B targets met in every mode at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
