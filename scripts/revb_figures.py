#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import struct
import tempfile
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_tree_report import CORNERS, ROOT, SET_RC, CannotRun, modes  # noqa: E402

SLEW_LIMIT = 0.8                  # ns, revision B limit on core nets
HOLD_MARGIN = 0.02                # ns, revision B adds 20 ps of hold uncertainty
BIN = 50.0                        # um
DENSITY_LIMIT = 0.70              # room left for revision B repair in every bin
TIMEOUT = 1800
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)( \((VIOLATED|MET)\))?\s*$")


def session(args, name, mode_sdcs, corner, folder, extra):
    out = os.path.join(folder, name + ".txt")
    env = dict(os.environ, LSC_REVB_LIBS=" ".join(CORNERS[corner]), LSC_REVB_DB=args.db, LSC_REVB_SPEF=args.spef,
               LSC_SET_RC=SET_RC, LSC_REVB_SDCS=" ".join(mode_sdcs), LSC_REVB_OUT=out, **extra)
    log = open(os.path.join(folder, name + ".log"), "w")
    command = ["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(ROOT, "scripts", "revb_figures.tcl")]
    return name, subprocess.Popen(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT), out, log.name


def read(out):
    lines = [line.split() for line in open(out)]
    if not lines or lines[-1] != ["END"]:
        raise CannotRun(f"{out}: incomplete")
    return lines


def hold_endpoints(report):
    """Endpoints listed by report_checks -format end, with their slack."""
    endpoints = {}
    in_table = False
    for line in open(report):
        if line.startswith("-----"):
            in_table = True
            continue
        if not line.strip():
            in_table = False
            continue
        if in_table:
            match = ENDPOINT.match(line)
            if not match:
                raise CannotRun(f"{report}: unparsed line: {line.strip()}")
            name, slack = match.group(1), float(match.group(2))
            endpoints[name] = min(slack, endpoints.get(name, slack))
    return endpoints


def run(args):
    for path in [args.db, SET_RC] + ([args.spef] if args.spef else []):
        if not os.path.exists(path):
            raise CannotRun(f"{path} not found")
    found = dict(modes(args.config))
    main_mode = next(iter(found))
    with tempfile.TemporaryDirectory(prefix="revb_") as folder:
        jobs = [session(args, "slew", found[main_mode], "slow", folder,
                        {"LSC_REVB_SLEW": str(SLEW_LIMIT), "LSC_REVB_BIN": str(BIN)})]
        for mode, sdcs in found.items():
            jobs.append(session(args, "hold_" + mode, sdcs, "fast", folder, {"LSC_REVB_HOLD": str(HOLD_MARGIN)}))
        results = {}
        for name, process, out, log in jobs:
            try:
                code = process.wait(timeout=TIMEOUT)
            except subprocess.TimeoutExpired:
                process.kill()
                raise CannotRun(f"{name}: openroad timed out after {TIMEOUT} s")
            if code != 0 or not os.path.exists(out):
                raise CannotRun(f"{name}: openroad failed ({code}):\n" + open(log).read()[-2000:])
            lines = read(out)
            if name.startswith("hold_"):
                report = next(line[1] for line in lines if line[0] == "HOLD_REPORT")
                results[name] = hold_endpoints(report)
            else:
                results[name] = lines

    lines = results["slew"]
    nets = next((int(line[1]) for line in lines if line[0] == "NETS"), 0)
    if nets == 0:
        raise CannotRun("no nets timed at the slow corner")
    over = sorted(((float(line[2]), line[1]) for line in lines if line[0] == "SLEW"), reverse=True)
    bins = [(float(line[3]), float(line[1]), float(line[2])) for line in lines if line[0] == "BIN"]
    if not bins:
        raise CannotRun("no density bins")
    densest = max(bins)
    crowded = sum(1 for density, _, _ in bins if density > DENSITY_LIMIT)

    print("Parasitics: " + (args.spef if args.spef else "estimated, no SPEF given"))
    print(f"Nets over {SLEW_LIMIT} ns at the slow corner ({main_mode}): {len(over)} of {nets}")
    for slew, name in over[:10]:
        print(f"  {slew:.3f} ns {name}")
    for mode in found:
        endpoints = results["hold_" + mode]
        worst = f", worst {min(endpoints.values()):+.3f} ns" if endpoints else ""
        print(f"Endpoints with fast-corner hold slack under {1000 * HOLD_MARGIN:.0f} ps ({mode}): "
              f"{len(endpoints)}{worst}")
        for name, slack in sorted(endpoints.items(), key=lambda item: item[1])[:5]:
            print(f"  {slack:+.3f} ns {name}")
    print(f"Placement density in {BIN:.0f} um bins: max {densest[0]:.1%} at ({densest[1]:.0f}, {densest[2]:.0f}) um, "
          f"{crowded} of {len(bins)} bins over {DENSITY_LIMIT:.0%}")
    owners = {}
    for line in lines:
        if line[0] == "OWNER":
            owners.setdefault((float(line[1]), float(line[2])), {})[line[3]] = float(line[4])
    units = {}
    for density, x, y in bins:
        if density > DENSITY_LIMIT and owners.get((x, y)):
            unit = max(owners[(x, y)].items(), key=lambda item: item[1])[0]
            units[unit] = units.get(unit, 0) + 1
    if units:
        print(f"Bins over {DENSITY_LIMIT:.0%} by the unit with most cell area in them: "
              + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items(), key=lambda item: -item[1])))
    if args.map:
        write_map(args.map, bins)
        print(f"Density map: {args.map}")
    print(f"FIGURE revb_nets_over_slew {len(over)}")
    for mode in found:
        print(f"FIGURE revb_hold_endpoints_{mode} {len(results['hold_' + mode])}")
    print(f"FIGURE revb_max_bin_density_pct {100 * densest[0]:.1f}")

    over_limit = sum(1 for density, _, _ in bins if 100 * density > args.bin_limit)
    if over_limit:
        print(f"FAIL densest {BIN:.0f} um bin {100 * densest[0]:.1f}% over {args.bin_limit:g}% "
              f"({over_limit} bins over {args.bin_limit:g}%)")
    print("revb_figures: " + ("FAIL" if over_limit else "PASS"))
    return 1 if over_limit else 0


def write_map(path, bins):
    """Bins as a PNG, 8 pixels a bin, north up: blue under 50%, then green, yellow and red at 100%."""
    xs = sorted({x for _, x, _ in bins})
    ys = sorted({y for _, _, y in bins})
    density = {(x, y): value for value, x, y in bins}
    scale = 8
    rows = []
    for y in reversed(ys):
        row = bytearray()
        for x in xs:
            value = density.get((x, y))
            if value is None:
                colour = (60, 60, 60)
            elif value <= DENSITY_LIMIT:
                level = min(1.0, value / DENSITY_LIMIT)
                colour = (0, int(80 + 150 * level), int(200 - 150 * level))
            else:
                level = min(1.0, (value - DENSITY_LIMIT) / (1.0 - DENSITY_LIMIT))
                colour = (255, int(220 - 220 * level), 0)
            row += bytes(colour) * scale
        rows += [b"\x00" + bytes(row)] * scale
    width, height = len(xs) * scale, len(ys) * scale

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                    + chunk(b"IDAT", zlib.compress(b"".join(rows))) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Revision B readiness figures from the routed database: nets over "
                                                 "0.8 ns, endpoints with fast hold slack under 20 ps, bin density, "
                                                 "which fails over the bin limit.")
    parser.add_argument("--db", required=True, help="routed or final .odb")
    parser.add_argument("--spef", default="", help="extracted parasitics of that layout; without it wires "
                                                   "are estimated from the global routes or the placement")
    parser.add_argument("--map", default="", help="write the bin density map to this PNG")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "lsc.toml"), help="modes and their SDC files")
    parser.add_argument("--bin-limit", type=float, default=75, help="placement density limit of every bin, in %%")
    args = parser.parse_args()
    try:
        return run(args)
    except (CannotRun, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"revb_figures: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
