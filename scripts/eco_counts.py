#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import struct
import subprocess
import sys
import zlib

LIMIT = 0.08                      # cells added or resized, share of the base layout's cells
FILL_OR_DECAP = re.compile(r"^sg13g2_(fill|decap)_")


class CannotRun(Exception):
    pass


def cells(path):
    import odb
    if not os.path.exists(path):
        raise CannotRun(f"database {path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"{path} holds no block")
    found = {}
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster().getName()
        if not FILL_OR_DECAP.match(master):
            found[inst.getName()] = (master, tuple(inst.getLocation()), inst.getOrient())
    if not found:
        raise CannotRun(f"{path} holds no cells")
    return found


BEGIN = "# EXCEPT (written by scripts/eco_counts.py --write-except from the ECO's layout)"
END = "# END EXCEPT"


def write_except(path, names):
    """Put the cells that the ECO moved or removed under [frozen] except, between the marker lines."""
    text = open(path).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        raise CannotRun(f"{path}: no single pair of except markers")
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    lines = [BEGIN, "except = ["] + [f'  "{name}",' for name in names] + ["]", END]
    open(path, "w").write(head + "\n".join(lines) + tail)
    print(f"{len(names)} names written under [frozen] except in {path}")


def write_map(path, die, macros, cells):
    """The die at 2 um a pixel, north up: macros grey, added cells red, resized cells blue, each a 5-pixel square."""
    scale = 2.0
    width, height = int(die[0] / scale) + 1, int(die[1] / scale) + 1
    pixels = [bytearray(b"\x10\x10\x10" * width) for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0)), min(height, int(y1) + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int(x0)), min(width, int(x1) + 1)):
                row[3 * x:3 * x + 3] = bytes(colour)
    for x0, y0, x1, y1 in macros:
        paint(x0 / scale, y0 / scale, x1 / scale, y1 / scale, (90, 90, 110))
    for x, y, colour in cells:
        paint(x / scale - 2, y / scale - 2, x / scale + 2, y / scale + 2, colour)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                    + chunk(b"IDAT", zlib.compress(b"".join(b"\x00" + bytes(row) for row in pixels)))
                    + chunk(b"IEND", b""))
    print(f"Map of {len(cells)} changed cells written to {path}")


def layout_frame(path):
    """Die size and macro boxes in um."""
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    box = block.getDieArea()
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            bbox = inst.getBBox()
            macros.append((bbox.xMin() / unit, bbox.yMin() / unit, bbox.xMax() / unit, bbox.yMax() / unit))
    return (box.xMax() / unit, box.yMax() / unit), macros, unit


def run(args):
    base = cells(args.base)
    eco = cells(args.eco)
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    kept = [name for name in eco if name in base]
    resized = [name for name in kept if eco[name][0] != base[name][0]]
    moved = [name for name in kept if eco[name][1:] != base[name][1:]]
    moved_resized = [name for name in moved if eco[name][0] != base[name][0]]
    share = (len(added) + len(resized)) / len(base)

    print(f"Base: {args.base}, {len(base)} cells (fill left out)")
    print(f"ECO: {args.eco}, {len(eco)} cells")
    print(f"Added {len(added)}, resized {len(resized)}, moved {len(moved)} (of them resized {len(moved_resized)}), "
          f"removed {len(removed)}")
    for master, count in collections.Counter(eco[name][0] for name in added).most_common(8):
        print(f"  added {count:5d} {master}")
    for name in removed[:10]:
        print(f"  removed {name} ({base[name][0]})")
    print(f"FIGURE eco_cells_base {len(base)}")
    print(f"FIGURE eco_cells_added {len(added)}")
    print(f"FIGURE eco_cells_resized {len(resized)}")
    print(f"FIGURE eco_cells_moved {len(moved)}")
    print(f"FIGURE eco_cells_removed {len(removed)}")
    print(f"FIGURE eco_changed_pct {100 * share:.2f}")
    if args.map:
        die, macros, unit = layout_frame(args.eco)
        marks = [(eco[name][1][0] / unit, eco[name][1][1] / unit, (230, 40, 40)) for name in added]
        marks += [(eco[name][1][0] / unit, eco[name][1][1] / unit, (60, 140, 255)) for name in resized]
        write_map(args.map, die, macros, marks)
    if args.write_except:
        write_except(args.write_except, sorted(moved + removed))
    detail = f"{len(added) + len(resized)} cells added or resized, {share:.2%} of {len(base)}, limit {args.limit:.0%}"
    if share > args.limit:
        print(f"FAIL {detail}")
        return 1
    print(f"PASS {detail}")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Count the cells that an ECO added, resized, moved and removed against the base layout. "
                    "Exit 0 within the limit, 1 over it, 2 when the count cannot run.")
    parser.add_argument("--base", required=True, help="base revision's final .odb")
    parser.add_argument("--eco", required=True, help="ECO's final .odb")
    parser.add_argument("--limit", type=float, default=LIMIT, help="share of the base cells that may be added or resized")
    parser.add_argument("--map", metavar="PNG", help="picture of the die with the added and resized cells")
    parser.add_argument("--write-except", metavar="TOML",
                        help="sign-off configuration whose [frozen] except list takes the moved and removed cells")
    args = parser.parse_args(json.loads(os.environ["LSC_ECO_ARGS"]) if "LSC_ECO_ARGS" in os.environ else None)

    # The odb module exists only inside openroad, so the script runs itself there.
    try:
        import odb  # noqa: F401
    except ImportError:
        env = dict(os.environ, LSC_ECO_ARGS=json.dumps(sys.argv[1:]))
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-python", "-exit", os.path.abspath(__file__)],
                                    env=env, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"eco_counts: cannot run openroad: {error}")
            sys.exit(2)
        sys.exit(result.returncode if result.returncode in (0, 1) else 2)

    try:
        code = run(args)
    except CannotRun as error:
        print(f"eco_counts: cannot run: {error}")
        code = 2
    except Exception as error:
        print(f"eco_counts: crashed: {type(error).__name__}: {error}")
        code = 2
    sys.stdout.flush()
    os._exit(code)


if __name__ == "__main__":
    main()
