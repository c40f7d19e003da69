"""Streams a hand-off GDS and holds its cells to the level's netlists and outline."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def result(self, passed, item, detail):
        status = "PASS" if passed else "FAIL"
        print(f"{status:<5} {item:<12} {detail}")
        if not passed:
            self.failures += 1

    def finish(self):
        if self.failures:
            print(f"gds {self.name}: {self.failures} items fail")
            sys.exit(1)
        print(f"gds {self.name}: every item met")


def netlist_cells(paths):
    """Instance counts of each module, by cell name."""
    modules = {}
    current = None
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                start = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
                if start:
                    current = modules.setdefault(start.group(1), Counter())
                    continue
                match = INSTANCE.match(line)
                if match and current is not None and match.group(1) not in KEYWORDS:
                    current[match.group(1)] += 1
    return modules


def flat_netlist(modules, top):
    """Leaf cells and modules under top, each counted as often as it is placed."""
    counts = Counter()

    def walk(name, times):
        for cell, number in modules[name].items():
            counts[cell] += number * times
            if cell in modules:
                walk(cell, number * times)

    walk(top, 1)
    return counts


def flat_layout(layout, top):
    """How often each cell occurs under top, arrays counted in full."""
    counts = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        times = counts.get(index, 0)
        if not times:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += times * instance.cell_inst.size()
    return {layout.cell(index).name: number for index, number in counts.items()}


def signature(cell):
    layout = cell.layout()
    shapes = sorted((str(layout.get_info(layer)), cell.shapes(layer).size())
                    for layer in layout.layer_indexes() if cell.shapes(layer).size())
    return str(cell.dbbox()), shapes, cell.child_instances()


def lef_size(path, macro):
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                inside = words[1] == macro
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="the level's own abstract")
    parser.add_argument("--netlists", nargs="+", required=True, help="the level's netlist and those of its blocks")
    parser.add_argument("--kit", nargs="+", required=True, help="the PDK's GDS libraries of the cells and macros used")
    parser.add_argument("--blocks", nargs="*", default=[], help="hand-off GDS of the hardened blocks placed in this level")
    args = parser.parse_args()
    check = Checker(args.top)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        check.result(False, "stream", f"{args.gds} not read: {error}")
        check.finish()
    tops = [cell.name for cell in layout.top_cells()]
    listed = ", ".join(tops[:5]) + (f" and {len(tops) - 5} more" if len(tops) > 5 else "")
    check.result(tops == [args.top], "stream", f"{layout.cells()} cells, top cells {listed or 'none'}")
    top = layout.cell(args.top)
    if top is None:
        check.finish()

    # A reference to a cell that the file does not define is read as a ghost cell.
    under = [layout.cell(index) for index in top.called_cells()] + [top]
    ghosts = sorted(cell.name for cell in under if cell.is_ghost_cell())
    check.result(not ghosts, "references", f"{len(ghosts)} cells referenced but not defined {' '.join(ghosts[:5])}".rstrip()
                 if ghosts else f"all {len(under)} cells under {args.top} defined")

    # Some SRAM subcells are empty in the PDK's own layout, and only those may be empty here.
    empty_in_kit = set()
    for path in args.kit:
        library = db.Layout()
        library.read(path)
        empty_in_kit.update(cell.name for cell in library.each_cell() if cell.is_empty())
    empty = sorted(cell.name for cell in under if not cell.is_ghost_cell() and cell.is_empty())
    unexpected = [name for name in empty if name not in empty_in_kit]
    detail = "every cell holds shapes or instances"
    if empty:
        detail += f", but {len(empty)} that are empty in the PDK's GDS"
    check.result(not unexpected, "empty", f"{len(unexpected)} cells without shapes or instances: {' '.join(unexpected[:5])}"
                 if unexpected else detail)

    # outline
    size = lef_size(args.lef, args.top)
    box = top.dbbox()
    if size is None:
        check.result(False, "outline", f"no SIZE of {args.top} in {args.lef}")
    else:
        width, height = size
        inside = box.left >= 0 and box.bottom >= 0 and box.right <= width + 1e-3 and box.top <= height + 1e-3
        check.result(inside, "outline", f"layout {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um "
                     f"within the abstract's {width:.2f} x {height:.2f} um" if inside else
                     f"layout {box} outside the abstract's {width:.2f} x {height:.2f} um")

    # A hardened block is placed with the layout of its own hand-off GDS.
    for path in args.blocks:
        block = db.Layout()
        block.read(path)
        source = block.top_cell()
        placed = layout.cell(source.name)
        same = placed is not None and signature(placed) == signature(source)
        check.result(same, "block", f"{source.name} as in {path}, {source.child_instances()} instances and "
                     f"{sum(number for _, number in signature(source)[1])} shapes of its own" if same else
                     f"{source.name} differs from {path}")

    # Every cell of the netlists is placed in the layout as often as the netlists place it.
    modules = netlist_cells(args.netlists)
    if args.top not in modules:
        check.result(False, "cells", f"no module {args.top} in the netlists")
        check.finish()
    expected = flat_netlist(modules, args.top)
    found = flat_layout(layout, top)
    apart = [f"{name} {found.get(name, 0)} against {number}" for name, number in sorted(expected.items())
             if found.get(name, 0) != number]
    macros = {name: number for name, number in expected.items() if name in modules or name.startswith("RM_")}
    listed = ", ".join(f"{number} {name}" for name, number in sorted(macros.items()))
    check.result(not apart, "cells", f"{len(apart)} cell types placed otherwise than in the netlists: {'; '.join(apart[:5])}"
                 if apart else f"{sum(expected.values())} instances of {len(expected)} cell types as in the netlists"
                 + (f", among them {listed}" if listed else ""))
    check.finish()


if __name__ == "__main__":
    main()
