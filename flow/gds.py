"""Stream a routed DEF to GDS, with the cells' layouts taken from GDS libraries."""

import argparse
import sys

import klayout.db as db


def read_def(def_file, lefs, tech_file, map_file):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.map_file = map_file
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def is_empty(cell):
    return cell.is_empty() and cell.child_cells() == 0


class Merger:
    """Fills the cells that the DEF reader made from LEF with their GDS layouts.

    A cell is taken from the first library that has it. Its children are
    matched by name with cells already in the target, or brought along."""

    def __init__(self, target, libraries):
        self.target = target
        self.libraries = libraries
        self.filled = set()
        self.renamed = {}
        self.missing = []

    def source_of(self, name):
        for library in self.libraries:
            cell = library.cell(name)
            if cell is not None:
                return library, cell
        return None, None

    @staticmethod
    def signature(cell):
        layout = cell.layout()
        counts = sorted((layout.get_info(layer).layer, layout.get_info(layer).datatype, cell.shapes(layer).size())
                        for layer in layout.layer_indexes() if cell.shapes(layer).size())
        return str(cell.bbox()), counts

    def same_cell(self, first, second):
        return self.signature(first) == self.signature(second)

    def fill(self, name, source=None):
        if name in self.filled:
            return self.target.cell(name)
        library, cell = (source.layout(), source) if source is not None else self.source_of(name)
        if cell is None:
            self.missing.append(name)
            return self.target.cell(name)
        target_cell = self.target.cell(name)
        if target_cell is None:
            target_cell = self.target.create_cell(name)
        target_cell.clear()
        for layer in library.layer_indexes():
            info = library.get_info(layer)
            target_cell.shapes(self.target.layer(info)).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            child = instance.cell
            mine = self.target.cell(child.name)
            if (name, child.name) in self.renamed:
                mine = self.target.cell(self.renamed[(name, child.name)])
            elif mine is not None and child.name.startswith("VIA_") and child.name not in self.filled:
                # Vias of the DEF are kept. A block's via of the same name
                # but another shape is brought along under a name of its own.
                if self.same_cell(mine, child):
                    self.filled.add(child.name)
                else:
                    own_name = f"{child.name}_{name}"
                    self.renamed[(name, child.name)] = own_name
                    mine = self.fill(own_name, child)
            elif child.name not in self.filled:
                own = self.source_of(child.name)[1]
                mine = self.fill(child.name, child if own is None else None)
            array = instance.cell_inst.dup()
            array.cell_index = mine.cell_index()
            target_cell.insert(array)
        self.filled.add(name)
        return target_cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries, first match wins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lef, args.tech, args.map)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # Every cell that the DEF places, other than its vias, is a library cell.
    merger = Merger(layout, libraries)
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for name in sorted(placed):
        if not name.startswith("VIA_"):
            merger.fill(name)
    if merger.missing:
        sys.exit(f"no GDS holds the cells {' '.join(sorted(set(merger.missing)))}")
    for name in sorted(placed):
        if not name.startswith("VIA_") and is_empty(layout.cell(name)):
            sys.exit(f"cell {name} is empty after the merge")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    # dates written as zero, so that the same layout gives the same file
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"{args.out}: {args.top}, {len(placed)} kinds of placed cells from {len(args.gds)} libraries")


if __name__ == "__main__":
    main()
