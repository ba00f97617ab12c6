#!/usr/bin/env python3
# ============================================================================
# gds_moved_cell.py : GDS copy with one standard cell moved
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

# One placement site of the core rows
SITE_UM = 0.48

# The kit's IO cells are capitalised (sg13g2_Corner, sg13g2_IOPadIn), its
# standard cells are not
STANDARD_CELL = re.compile(r"sg13g2_[a-z]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("moved")
    parser.add_argument("--top", default="ribwort_rmsc")
    parser.add_argument("--master", default="", help="cell to move; the first standard cell by name if empty")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.source)
    except RuntimeError as error:
        print(f"{args.source}: {error}", file=sys.stderr)
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"{args.source}: no cell {args.top}", file=sys.stderr)
        return 1

    # Single placements only, the lowest then leftmost of the first master
    candidates = [instance for instance in top.each_inst()
                  if instance.size() == 1
                  and STANDARD_CELL.match(instance.cell.name)
                  and (not args.master or instance.cell.name == args.master)]
    if not candidates:
        print(f"{args.source}: no {args.master or 'standard cell'} instance in {args.top}", file=sys.stderr)
        return 1
    instance = min(candidates, key=lambda item: (item.cell.name, item.trans.disp.y, item.trans.disp.x))

    before = instance.dcplx_trans.disp
    instance.transform(db.Trans(db.Vector(round(SITE_UM / layout.dbu), 0)))
    after = instance.dcplx_trans.disp
    layout.write(args.moved)
    print(f"moved {instance.cell.name} from ({before.x:g}, {before.y:g}) to ({after.x:g}, {after.y:g}) "
          f"into {args.moved}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
