"""Judge the stricter antenna deck's report and name the gate behind each marker."""

import argparse
import bisect
import re
import sys
from collections import defaultdict

import klayout.db  # noqa: F401 (the report's shapes need its classes)
import klayout.rdb as rdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# the cumulative ratio that each step's marker carries
METAL_SUMS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                               "sum_m1_tm1", "sum_m1_tm2"]))
VIA_SUMS = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))

CATEGORIES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])


class Design:
    """Placed instances and nets of one level, from its DEF and the LEFs."""

    def __init__(self, def_file, sizes, inputs):
        self.inputs = inputs
        self.components = {}
        self.nets = defaultdict(dict)
        self.port_nets = {}
        text = open(def_file).read()
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            name = name.replace("\\", "")
            if master not in sizes:
                raise SystemExit(f"no LEF gives the size of {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / self.units, int(y) / self.units
            self.components[name] = (master, x, y, x + width, y + height, orient)
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            net = match.group(1).replace("\\", "")
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
                if inst == "PIN":
                    self.port_nets[pin.replace("\\", "")] = net
                else:
                    self.nets[inst.replace("\\", "")][pin.replace("\\", "")] = net
        # Cells are searched by their left edge, macros and blocks one by one.
        cells = {name: box for name, box in self.components.items() if box[3] - box[1] < 50}
        self.rows = sorted((box[1], name) for name, box in cells.items())
        self.widest = max((box[3] - box[1] for box in cells.values()), default=0)
        self.macros = [name for name in self.components if name not in cells]

    def inside(self, name, x, y):
        _, left, bottom, right, top, _ = self.components[name]
        return left <= x <= right and bottom <= y <= top

    def find(self, x, y):
        first = bisect.bisect_left(self.rows, (x - self.widest, ""))
        last = bisect.bisect_right(self.rows, (x, "\uffff"))
        for _, name in self.rows[first:last]:
            if self.inside(name, x, y):
                return name
        return next((name for name in self.macros if self.inside(name, x, y)), None)

    def input_nets(self, name):
        master = self.components[name][0]
        pins = self.nets.get(name, {})
        return {pin: net for pin, net in pins.items() if pin in self.inputs.get(master, set())}


def read_lefs(paths):
    sizes = {}
    inputs = defaultdict(set)
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                if re.search(r"DIRECTION INPUT", pin_body) and not re.search(r"USE (POWER|GROUND)", pin_body):
                    inputs[name].add(pin)
    return sizes, inputs


class Namer:
    """Names the gate at a point, looking into a hardened block where the point falls in one."""

    def __init__(self, top_def, block_def, block, lefs):
        sizes, inputs = read_lefs(lefs)
        self.top = Design(top_def, sizes, inputs)
        self.block = Design(block_def, sizes, inputs) if block_def else None
        self.block_master = block

    def name(self, x, y):
        inst = self.top.find(x, y)
        if inst is None:
            return "no instance"
        master, left, bottom, _, _, orient = self.top.components[inst]
        if master != self.block_master:
            nets = self.top.input_nets(inst)
            return f"{inst} ({master}) " + " ".join(f"{pin}={net}" for pin, net in sorted(nets.items()))
        if self.block is None or orient != "N":
            return f"inside {inst} ({master}, {orient}), not followed"
        inner = self.block.find(x - left, y - bottom)
        if inner is None:
            return f"inside {inst}, no instance"
        inner_master = self.block.components[inner][0]
        names = []
        for pin, net in sorted(self.block.input_nets(inner).items()):
            port = next((port for port, port_net in self.block.port_nets.items() if port_net == net), None)
            if port is not None:
                outer = self.top.nets.get(inst, {}).get(port, "unconnected")
                names.append(f"{pin}={inst}/{port} (top net {outer})")
            else:
                names.append(f"{pin}={inst}/{net}")
        return f"{inst}/{inner} ({inner_master}) " + " ".join(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the deck's .lyrdb")
    parser.add_argument("--limit", type=float, required=True, help="the metal ratio limit that the deck states")
    parser.add_argument("--allowance", type=float, required=True, help="the metal ratio that may stand")
    parser.add_argument("--def", dest="def_file", help="the level's routed DEF, to name the gates")
    parser.add_argument("--block-def", help="the hardened block's routed DEF")
    parser.add_argument("--block", help="the hardened block's master")
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()

    report = rdb.ReportDatabase("antenna")
    try:
        report.load(args.report)
    except Exception as error:
        print(f"FAIL  the report {args.report} can't be read: {error}")
        print("antenna strict: FAIL, no report")
        return 1

    categories = {category.rdb_id(): category for category in report.each_category()}
    names = {category.name() for category in categories.values()}
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        print(f"FAIL  the report lacks the rules {' '.join(missing)}, so the deck did not run to its end")
        print("antenna strict: FAIL, incomplete report")
        return 1

    status = 0
    for category in categories.values():
        if category.name().startswith("Ant.b_"):
            stated = re.search(r"= ([\d.]+)\.$", category.description)
            if not stated or float(stated.group(1)) != args.limit:
                print(f"FAIL  {category.name()} states '{category.description}', expected a limit of {args.limit:g}")
                status = 1

    # markers by gate
    gates = {}
    others = []
    for item in report.each_item():
        rule = categories[item.category_id()].name()
        polygons = [value.polygon() for value in item.each_value() if value.is_polygon()]
        boxes = [value.box() for value in item.each_value() if value.is_box()]
        shapes = [polygon.bbox() for polygon in polygons] + boxes
        if len(shapes) != 1:
            print(f"FAIL  a marker of {rule} has {len(shapes)} shapes, expected one")
            status = 1
            continue
        box = shapes[0]
        ratios = {report.tag_name(value.tag_id): value.float() for value in item.each_value() if value.is_float()}
        step = rule.split("_", 1)[1] if "_" in rule else None
        if rule.startswith("Ant.b_"):
            tag = METAL_SUMS.get(step)
        elif rule.startswith("Ant.d_"):
            tag = VIA_SUMS.get(step)
        else:
            others.append((rule, box))
            continue
        if tag not in ratios:
            print(f"FAIL  a marker of {rule} at {box} carries no {tag}")
            status = 1
            continue
        key = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
        gate = gates.setdefault(key, {"box": box, "metal": 0.0, "via": 0.0, "steps": []})
        gate["steps"].append(step)
        if rule.startswith("Ant.b_"):
            gate["metal"] = max(gate["metal"], ratios[tag])
        else:
            gate["via"] = max(gate["via"], ratios[tag])

    namer = None
    if args.def_file and (gates or others):
        namer = Namer(args.def_file, args.block_def, args.block, args.lef)

    def place(box):
        centre = box.center()
        return f"({centre.x:.3f}, {centre.y:.3f})"

    def name(box):
        return namer.name(box.center().x, box.center().y) if namer else ""

    # gates by cell, where the DEFs name them
    cells = {}
    order = METALS + VIAS
    for key in sorted(gates):
        gate = gates[key]
        label = name(gate["box"])
        cell = cells.setdefault(label or key, {"label": label or "gate", "box": gate["box"], "gates": 0,
                                               "metal": 0.0, "via": 0.0, "first": None})
        cell["gates"] += 1
        cell["metal"] = max(cell["metal"], gate["metal"])
        cell["via"] = max(cell["via"], gate["via"])
        first = min(gate["steps"], key=order.index)
        if cell["first"] is None or order.index(first) < order.index(cell["first"]):
            cell["first"] = first

    over = 0
    standing = 0
    for cell in cells.values():
        text = f"{cell['label']} at {place(cell['box'])}, from {cell['first']}, metal ratio {cell['metal']:.1f}"
        if cell["via"]:
            text += f", via ratio {cell['via']:.1f}"
        if cell["via"] or cell["metal"] > args.allowance:
            print(f"FAIL  {text}")
            over += 1
        else:
            print(f"INFO  {text}, stands (up to {args.allowance:g})")
            standing += 1
    for rule, box in others:
        print(f"FAIL  {rule} at {place(box)} {name(box)}")

    markers = report.num_items()
    if over or others:
        status = 1
    verdict = "FAIL" if status else "PASS"
    print(f"antenna strict: {verdict}, {markers} markers on {len(gates)} gates of {len(cells)} cells,"
          f" {over} cells over {args.allowance:g}, {standing} standing, {len(others)} markers of other rules")
    return status


if __name__ == "__main__":
    sys.exit(main())
