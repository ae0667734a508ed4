#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys

CHECKS = ["utilization", "hold_buffers"]

UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.02      # absolute, on the final layout
HOLD_BUFFER_LIMIT = 0.10          # share of standard-cell area

# repair_timing -hold names every buffer that it inserts hold<N>, and only
# buffers and delay cells are inserted that way.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
HOLD_MASTER = re.compile(r"^sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
FILL_OR_DECAP = re.compile(r"^sg13g2_(fill|decap)_")


class CannotRun(Exception):
    pass


def cell_area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def standard_cells(block):
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not FILL_OR_DECAP.match(inst.getMaster().getName())]
    if not cells:
        raise CannotRun("no standard cells in the database")
    return cells


def check_utilization(block, args):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area <= 0:
        raise CannotRun("the database has no core area")
    cells = sum(cell_area(inst) for inst in standard_cells(block))
    macros = sum(cell_area(inst) for inst in block.getInsts() if inst.getMaster().isBlock())
    utilization = (cells + macros) / core_area
    scale = block.getDbUnitsPerMicron() ** 2
    detail = (f"{utilization:.2%} ({cells / scale:.0f} um2 of cells and {macros / scale:.0f} um2 of macros "
              f"over a core of {core_area / scale:.0f} um2), target {args.utilization:.0%} "
              f"+/- {args.utilization_tolerance:.0%}")
    print(f"FIGURE utilization_pct {100 * utilization:.2f}")
    if abs(utilization - args.utilization) > args.utilization_tolerance + 1e-9:
        return [detail], ""
    return [], detail


def check_hold_buffers(block, args):
    cells = standard_cells(block)
    total = sum(cell_area(inst) for inst in cells)
    named = [inst for inst in cells if HOLD_NAME.search(inst.getName())]
    strange = [inst.getName() + " (" + inst.getMaster().getName() + ")" for inst in named
               if not HOLD_MASTER.match(inst.getMaster().getName())]
    if strange:
        raise CannotRun(f"hold-named cells that are not buffers or delay cells: {strange[:5]}")
    hold = sum(cell_area(inst) for inst in named)
    share = hold / total
    print(f"FIGURE hold_buffers {len(named)}")
    print(f"FIGURE hold_buffer_area_pct {100 * share:.2f}")
    detail = f"{len(named)} hold buffers, {share:.2%} of standard-cell area, limit {args.hold_limit:.1%}"
    if share >= args.hold_limit:
        return [detail], ""
    return [], detail


def run(args):
    import odb
    if not os.path.exists(args.db):
        raise CannotRun(f"database {args.db} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise CannotRun("no block in the database")
    checks = args.only.split(",") if args.only else CHECKS
    unknown = [name for name in checks if name not in CHECKS]
    if unknown:
        raise CannotRun(f"unknown checks {unknown}")
    failed = 0
    for name in checks:
        failures, detail = globals()["check_" + name](block, args)
        if failures:
            failed += 1
            for failure in failures:
                print(f"FAIL {name}: {failure}")
        else:
            print(f"PASS {name}: {detail}")
    print(f"check_final: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(
        description="Hold the final lsc layout to its utilization and hold-buffer targets. "
                    "Exit 0 when every selected check passes, 1 when one fails, 2 when the check cannot run.")
    parser.add_argument("--db", required=True, help="final .odb")
    parser.add_argument("--only", help="comma-separated checks: " + ",".join(CHECKS))
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="target, as a fraction")
    parser.add_argument("--utilization-tolerance", type=float, default=UTILIZATION_TOLERANCE)
    parser.add_argument("--hold-limit", type=float, default=HOLD_BUFFER_LIMIT,
                        help="hold buffers' share of standard-cell area must stay under this")
    args = parser.parse_args(json.loads(os.environ["LSC_CHECK_ARGS"]) if "LSC_CHECK_ARGS" in os.environ else None)

    # The odb module exists only inside openroad, so the script runs itself there.
    try:
        import odb  # noqa: F401
    except ImportError:
        env = dict(os.environ, LSC_CHECK_ARGS=json.dumps(sys.argv[1:]))
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-python", "-exit", os.path.abspath(__file__)],
                                    env=env, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"check_final: cannot run openroad: {error}")
            sys.exit(2)
        sys.exit(result.returncode if result.returncode in (0, 1) else 2)

    try:
        code = run(args)
    except CannotRun as error:
        print(f"check_final: cannot run: {error}")
        code = 2
    except Exception as error:
        print(f"check_final: crashed: {type(error).__name__}: {error}")
        code = 2
    sys.stdout.flush()
    os._exit(code)


if __name__ == "__main__":
    main()
