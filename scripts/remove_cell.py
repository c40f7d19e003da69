"""Copy a GDS without the top cell's instances of one cell."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    cell = layout.cell(args.cell)
    if top is None or cell is None:
        raise SystemExit(f"{args.gds} has no cell {args.top if top is None else args.cell}")
    removed = [inst for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
    if not removed:
        raise SystemExit(f"{args.top} places no {args.cell}")
    for inst in removed:
        inst.delete()
    layout.write(args.out)
    print(f"{args.out}: {len(removed)} instances of {args.cell} removed from {args.top}")


if __name__ == "__main__":
    main()
