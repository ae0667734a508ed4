#!/usr/bin/env python3

import argparse
import sys

TOPMETAL2 = (134, 0)              # drawing layer in the kit's GDS layer map
SPACE = 5.0                       # um, between lines where one is wider than WIDE
WIDE = 5.0
PARALLEL_RUN = 50.0               # um of side-by-side run before the rule applies


def main():
    parser = argparse.ArgumentParser(
        description="TopMetal2 spacing of wide lines (TM2.bR, a recommended rule of the kit) on a GDS. "
                    "Exit 0 when clean, 1 on a violation, 2 when the check cannot run.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell, default the only top cell")
    args = parser.parse_args()

    try:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(args.gds)
    except Exception as error:
        print(f"check_tm2_spacing: cannot run: {error}")
        return 2
    tops = [cell for cell in layout.top_cells() if args.top in (None, cell.name)]
    if len(tops) != 1:
        print(f"check_tm2_spacing: cannot run: top cells {[cell.name for cell in layout.top_cells()]}")
        return 2
    top = tops[0]
    if top.bbox().empty():
        print(f"check_tm2_spacing: cannot run: {top.name} is empty")
        return 2

    # Every TopMetal2 shape in the hierarchy, macros and cells included
    index = layout.find_layer(*TOPMETAL2)
    shapes = 0
    region = kdb.Region()
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        region = kdb.Region(top.begin_shapes_rec(index))
    region.merge()

    dbu = layout.dbu
    half = int(round(WIDE / 2 / dbu))
    wide = region.sized(-half).sized(half)
    close = region.space_check(int(round(SPACE / dbu)), False, kdb.Metrics.Projection, None,
                               int(round(PARALLEL_RUN / dbu)) + 1, None)

    # Keep the pairs in which at least one side belongs to a wide line
    markers = kdb.EdgePairs()
    for pair in close.each():
        sides = kdb.Edges([pair.first, pair.second])
        if not sides.interacting(wide).is_empty():
            markers.insert(pair)
    print(f"FIGURE tm2_shapes {shapes}")
    print(f"check_tm2_spacing: {shapes} TopMetal2 shapes read from {top.name}, {wide.count()} wide parts, "
          f"{markers.count()} spacing violations")
    for pair in list(markers.each())[:20]:
        box = pair.bbox()
        print(f"FAIL TM2.bR at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) - ({box.right * dbu:.2f}, "
              f"{box.top * dbu:.2f}): under {SPACE} um beside a line wider than {WIDE} um")
    return 1 if markers.count() else 0


if __name__ == "__main__":
    sys.exit(main())
