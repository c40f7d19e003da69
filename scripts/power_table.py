#!/usr/bin/env python3
"""Power of one sign-off run by unit, by class and by clock gate, as reStructuredText tables."""
import argparse
import collections
import json
import math
import pathlib
import re
import sys

UNITS = {
    "u_inq": "input queue",
    "u_spawn": "spawner and slot map",
    "u_profile": "profile table",
    "u_direction": "direction",
    "u_pattern": "pattern strips and read registers",
    "u_interp": "interpolation",
    "u_combine": "combine",
    "u_fifo": "input FIFO",
    "u_route": "router and lane registers",
    "u_epoch": "epoch timebase",
    "u_merge": "merge",
    "u_core_reset_sync": "reset synchronizers",
    "u_write_reset_sync": "reset synchronizers",
    "u_traj_reset_sync": "reset synchronizers",
}
CLOCK_TREE = "clock tree (buffers and gates)"
CONTROL = "scan and reset fanout"
PHYSICAL = "ties, constant outputs, fill and diodes"
UNRESOLVED = "no unit found"
MISSING = "not in the netlist"
REST = (CONTROL, PHYSICAL, UNRESOLVED, MISSING)

# Load pins that carry scan or reset, whatever unit the flop belongs to
CONTROL_PINS = {"SCD", "SCE", "RESET_B", "SET_B"}

TOLERANCE_MW = 0.0005


def table(headers, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path, errors="replace"):
            if found := re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line):
                cell = cells.setdefault(found[1], {"pins": {}, "gate": False, "macro": "macro" in pathlib.Path(path).name})
                pin = None
            elif cell is None:
                continue
            elif found := re.match(r'\s*(?:pin|bus)\s*\(\s*"?(\w+)', line):
                pin = cell["pins"].setdefault(found[1], {"direction": None, "clock": False})
            elif "clock_gating_integrated_cell" in line:
                cell["gate"] = True
            elif pin is not None and (found := re.match(r'\s*direction\s*:\s*"?(\w+)', line)):
                pin["direction"] = found[1]
            elif pin is not None and re.match(r'\s*clock\s*:\s*"?true', line):
                pin["clock"] = True
    return cells


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    instances, outputs = {}, set()
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("output"):
            outputs.update(name.strip().lstrip("\\") for name in re.sub(r"^output\s*(\[[^]]*\])?", "", statement).split(","))
            continue
        if not statement or statement.split()[0] in ("module", "endmodule", "input", "inout", "wire", "assign"):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            continue
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", found[3]):
            for net in expression.strip("{}").split(","):
                net = net.strip().lstrip("\\").strip()
                if net and "'" not in net:
                    pins.append((pin, net))
        instances[found[2].lstrip("\\")] = (found[1], pins)
    return instances, outputs


def read_activity(path):
    activity = {}
    for line in open(path):
        if found := re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line):
            activity[found[1].replace("\\", "")] = (float(found[2]), float(found[3]))
    return activity


def clock_pin_states(path):
    """Energy per cycle (pJ) of each `when` state of the macro's clock pin."""
    text = open(path).read()
    block = re.search(r"pin\s*\(\s*A_CLK\s*\)\s*\{(.*?)\n\s*(?:bus|pin)\s*\(", text, re.S)
    states = {}
    for when, rise, fall in re.findall(r'when\s*:\s*"([^"]*)";\s*rise_power[^{]*\{\s*values\s*\(([^)]*)\);\s*\}\s*'
                                       r'fall_power[^{]*\{\s*values\s*\(([^)]*)\);', block[1] if block else ""):
        states[" ".join(when.split())] = float(rise) + float(fall)
    return states


def state_probability(when, duty):
    probability = 1.0
    for literal in re.findall(r"!?\s*\w+", when):
        name = literal.lstrip("! ")
        probability *= 1 - duty[name] if literal.startswith("!") else duty[name]
    return probability


def mw(value):
    return f"{value:.3f}"


def percent(value, total):
    return f"{100 * value / total:.1f}" if total else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="sign-off output folder of one configuration")
    parser.add_argument("--grade", type=pathlib.Path, help="folder of the same layout at another clock period")
    arguments = parser.parse_args()
    folder = arguments.folder
    failures = []

    # sign-off results
    report = json.loads((folder / "report.json").read_text())
    figures = report["figures"]
    rows = [line.rstrip("\n").split("\t") for line in open(folder / "power/instances.tsv")][1:]
    power = {row[0]: float(row[5]) * 1e3 for row in rows if len(row) == 6}
    cell_of = {row[0]: row[1] for row in rows if len(row) == 6}
    if len(power) != len(rows):
        failures.append(f"instances.tsv has {len(rows) - len(power)} rows without six fields")
    libraries = re.search(r"set ::so::libs \[list (.*)\]", (folder / "power/power.tcl").read_text())[1]
    liberty = read_liberty(re.findall(r'"([^"]+)"', libraries))
    instances, outputs = read_netlist(folder / "layout/final.v")
    activity = read_activity(folder / "activity/activity.tcl")

    # hardened blocks count with their own run's figure
    blocks = {}
    for item in report["checks"].get("levels", {}).get("items", []):
        if found := re.match(r"(\S+)/(\S+)/report\.json says", item["text"]):
            own = json.loads((folder.parent / found[2] / "report.json").read_text())
            blocks[item["name"]] = (found[2], own["figures"]["power_mw"])
    for name, (cell, _) in instances.items():
        if cell in blocks:
            power[name] = power.get(name, 0.0) + blocks[cell][1]

    # connectivity
    driver, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins:
            direction = liberty.get(cell, {"pins": {}})["pins"].get(pin, {}).get("direction")
            if direction == "output":
                driver[net] = name
            elif direction == "input":
                loads[net].append((name, pin))

    def inputs(name, clock_only=False):
        cell, pins = instances[name]
        library = liberty.get(cell, {"pins": {}})["pins"]
        return [net for pin, net in pins if library.get(pin, {}).get("direction") == "input"
                and (not clock_only or library[pin]["clock"])]

    def outputs_of(name):
        cell, pins = instances[name]
        return [net for pin, net in pins if liberty.get(cell, {"pins": {}})["pins"].get(pin, {}).get("direction") == "output"]

    def kind(name):
        cell = liberty.get(instances[name][0])
        if cell is None or cell["macro"]:
            return "macro"
        if cell["gate"]:
            return "gate"
        if any(pin["clock"] for pin in cell["pins"].values()):
            return "flop"
        if not inputs(name) or not outputs_of(name):
            return "physical"
        return "logic"

    kinds = {name: kind(name) for name in instances}

    # clock network, traced back from every clock pin of a flop, gate or macro
    clock_cells, gate_of_net = set(), {}

    def clock_source(net):
        """The clock gate in front of a clock net, if any, marking the buffers on the way."""
        if net in gate_of_net:
            return gate_of_net[net]
        source, name = None, driver.get(net)
        if name is not None and kinds[name] in ("logic", "gate"):
            clock_cells.add(name)
            if kinds[name] == "gate":
                source = name
                clock_source(inputs(name, clock_only=True)[0])
            else:
                found = [clock_source(upstream) for upstream in inputs(name)]
                source = next((gate for gate in found if gate), None)
        gate_of_net[net] = source
        return source

    gate_of_flop = {}
    for name in instances:
        if kinds[name] in ("flop", "macro", "gate"):
            for net in inputs(name, clock_only=True):
                source = clock_source(net)
                if kinds[name] == "flop":
                    gate_of_flop[name] = source

    # units
    def root_of(net):
        name = driver.get(net)
        if name not in clock_cells:
            return net
        return root_of(inputs(name, clock_only=kinds[name] == "gate")[0])

    def named_unit(name):
        if instances[name][0] in blocks:
            return f"{name} ({instances[name][0]}, own run)"
        if "." in name or kinds[name] == "macro":
            prefix = name.split(".")[0]
            return UNITS.get(prefix, prefix)
        return None

    unit_of, rule_of = {}, {}
    for name in instances:
        if kinds[name] == "physical":
            unit_of[name], rule_of[name] = PHYSICAL, "tie, fill or diode"
        elif name in clock_cells:
            unit_of[name], rule_of[name] = CLOCK_TREE, "clock network"
        elif named_unit(name):
            unit_of[name], rule_of[name] = named_unit(name), "hierarchical name"

    def home(name):
        """Unit that a cell's loads vote for: its name's unit, else the unit found for it."""
        return named_unit(name) or unit_by_loads(name)

    resolved = {}

    def unit_by_loads(name):
        if name in unit_of:
            return unit_of[name]
        if name not in resolved:
            resolved[name] = None
            votes, control = collections.Counter(), 0
            for net in outputs_of(name):
                for load, pin in loads[net]:
                    if instances[load][0] in blocks:
                        continue
                    unit = home(load)
                    if (pin in CONTROL_PINS and kinds[load] in ("flop", "gate")) or unit == CONTROL:
                        control += 1
                    elif unit and unit not in REST:
                        votes[unit] += 1
            if votes:
                resolved[name] = (min(votes, key=lambda unit: (-votes[unit], unit)), "unit of the cells it drives")
            elif control:
                resolved[name] = (CONTROL, "drives scan or reset pins only")
        return resolved[name][0] if resolved[name] else None

    sys.setrecursionlimit(100000)
    for name in instances:
        if name not in unit_of and unit_by_loads(name):
            unit_of[name], rule_of[name] = resolved[name]

    # Cells that drive only ports or nothing take the unit of their drivers.
    waiting = [name for name in instances if name not in unit_of]
    while waiting:
        left = []
        for name in waiting:
            drivers = collections.Counter(unit_of.get(driver.get(net)) for net in inputs(name)
                                          if instances.get(driver.get(net), ("",))[0] not in blocks)
            data = {unit: count for unit, count in drivers.items() if unit and unit not in REST}
            if data:
                unit_of[name], rule_of[name] = min(data, key=lambda unit: (-data[unit], unit)), "unit of its driver"
            elif PHYSICAL in drivers:
                unit_of[name], rule_of[name] = PHYSICAL, "constant from a tie"
            else:
                left.append(name)
        if len(left) == len(waiting):
            break
        waiting = left
    for name in waiting:
        unit_of[name], rule_of[name] = UNRESOLVED, "no load or driver with a unit"
    for name in power:
        if name in unit_of:
            continue
        library = liberty.get(cell_of.get(name), {"pins": {}})["pins"].values()
        if {"input", "output"} - {pin["direction"] for pin in library}:
            unit_of[name], rule_of[name] = PHYSICAL, "filler, left out of the netlist"
        else:
            unit_of[name], rule_of[name] = MISSING, "not in the netlist"

    # checks against the report
    total = sum(power.values())
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        failures.append(f"instances.tsv and the blocks give {total:.4f} mW, the report {figures['power_mw']:.4f} mW")
    if lost := [name for name in power if unit_of[name] == MISSING] + [name for name in instances if name not in power]:
        failures.append(f"instances.tsv and the netlist differ in {len(lost)} instances, such as {lost[0]}")
    if failures:
        for failure in failures:
            print(f"CHECK FAIL {failure}", file=sys.stderr)
        return 1

    # header
    # A run of the power check alone reports no period, so it is taken from the clock's toggle rate.
    period = figures.get("period_ns") or round(2e9 / activity["core_clk"][0], 4)
    cycles = figures["workload_ns"] / period
    print(f"Power of {report['name']} ({report['top']}): {figures['power_mw']:.3f} mW over a workload of "
          f"{figures['workload_ns']:.0f} ns ({cycles:.0f} cycles of {period} ns), {len(power)} instances.")
    for name, (folder_name, milliwatts) in blocks.items():
        print(f"Each {name} counts with {milliwatts:.3f} mW from {folder_name}/report.json.")
    print()

    # by unit
    classes = ("clock", "sequential", "combinational", "macro")
    class_of = {"macro": "macro", "flop": "sequential", "gate": "clock"}
    group_of = {name: "clock" if name in clock_cells else class_of.get(kinds.get(name), "combinational") for name in power}
    by_unit = collections.defaultdict(collections.Counter)
    for name, milliwatts in power.items():
        by_unit[unit_of[name]]["instances"] += 1
        by_unit[unit_of[name]]["flops"] += kinds.get(name) == "flop"
        by_unit[unit_of[name]][group_of[name]] += milliwatts
        by_unit[unit_of[name]]["total"] += milliwatts
    ordered = sorted((unit for unit in by_unit if unit not in REST), key=lambda unit: -by_unit[unit]["total"])
    ordered += [unit for unit in REST if unit in by_unit]
    ordered.append("total")
    by_unit["total"] = sum(by_unit.values(), collections.Counter())
    lines = [[unit, by_unit[unit]["instances"], by_unit[unit]["flops"]] + [mw(by_unit[unit][group]) for group in classes[1:]]
             + [mw(by_unit[unit]["total"]), percent(by_unit[unit]["total"], total)] for unit in ordered]
    print("Power by unit\n")
    print(table(["Unit", "Instances", "Flops", "Sequential", "Combinational", "Macro", "mW", "%"], lines))

    by_rule = collections.defaultdict(lambda: [0, 0.0])
    for name, milliwatts in power.items():
        by_rule[rule_of[name]][0] += 1
        by_rule[rule_of[name]][1] += milliwatts
    print("Unit rules\n")
    print(table(["Rule", "Instances", "mW"], [[rule, count, mw(value)] for rule, (count, value) in
                                               sorted(by_rule.items(), key=lambda item: -item[1][0])]))

    # by class
    by_class = collections.Counter()
    for name, milliwatts in power.items():
        by_class[group_of[name]] += milliwatts
    lines = []
    for group in classes:
        reported = figures[f"{group}_power_mw"]
        lines.append([group, mw(by_class[group]), percent(by_class[group], total), mw(reported)])
        if abs(by_class[group] - reported) > TOLERANCE_MW:
            failures.append(f"{group} power is {by_class[group]:.4f} mW here, {reported:.4f} mW in the report")
    lines.append(["total", mw(sum(by_class.values())), "100.0", mw(figures["power_mw"])])
    print("Power by class\n")
    print(table(["Class", "mW", "%", "Report (mW)"], lines))

    # clock tree by clock
    by_root = collections.defaultdict(collections.Counter)
    for name in clock_cells:
        root = by_root[root_of(inputs(name, clock_only=kinds[name] == "gate")[0])]
        root["gates" if kinds[name] == "gate" else "buffers"] += 1
        root["mW"] += power.get(name, 0.0)
    for name, gate in gate_of_flop.items():
        root = by_root[root_of(inputs(name, clock_only=True)[0])]
        root["flops"] += 1
        root["gated"] += gate is not None
        root["flop mW"] += power.get(name, 0.0)
    lines = [[root, values["buffers"], values["gates"], mw(values["mW"]), values["flops"], values["gated"], mw(values["flop mW"])]
             for root, values in sorted(by_root.items())]
    print("Clock tree by clock\n")
    print(table(["Clock", "Buffers", "Gates", "Tree (mW)", "Flops", "Gated flops", "Flops (mW)"], lines))

    # clock gating by unit
    flops = collections.defaultdict(lambda: [0, 0])
    for name, gate in gate_of_flop.items():
        flops[unit_of[name]][0] += 1
        flops[unit_of[name]][1] += gate is not None
    lines = [[unit, count, gated, percent(gated, count)] for unit, (count, gated) in
             sorted(flops.items(), key=lambda item: -item[1][0])]
    everything = [sum(column) for column in zip(*flops.values())] or [0, 0]
    lines.append(["total", everything[0], everything[1], percent(everything[1], everything[0])])
    print("Flops behind a clock gate\n")
    print(table(["Unit", "Flops", "Gated", "%"], lines))

    # clock gates, arrays of more than eight gates in one row
    gated = collections.Counter(gate for gate in gate_of_flop.values() if gate)
    groups = collections.defaultdict(list)
    for gate in (name for name in instances if kinds[name] == "gate"):
        duty = activity.get(f"{gate}.GATE", (math.nan, math.nan))[1]
        groups[re.sub(r"\[\d+\]", "[*]", gate)].append((gate, duty, gated[gate]))
    lines = []
    for group, members in sorted(groups.items()):
        if len(members) <= 8:
            members = [[member] for member in members]
        else:
            members = [members]
        for member in members:
            duties = [duty for _, duty, _ in member]
            counts = [count for _, _, count in member]
            name = member[0][0] if len(member) == 1 else group
            spread = f"{min(duties):.4f} to {max(duties):.4f}" if len(member) > 1 else f"{duties[0]:.4f}"
            lines.append([name, len(member), sum(counts), f"{sum(duties) / len(duties):.4f}", spread])
    print("Clock gates: enable duty in the workload and flops gated\n")
    print(table(["Gate", "Gates", "Flops", "Mean duty", "Duty"], lines) if lines else "No clock gate.\n")

    # SRAM enables and the clock pin's states
    def source_of(net):
        name = driver.get(net)
        while name is not None and kinds[name] == "logic" and len(inputs(name)) == 1:
            net, name = inputs(name)[0], driver.get(inputs(name)[0])
        return net

    texts = {path: path.read_text() for path in (folder / "power").glob("macro*.lib")}
    srams = {}
    for name in sorted(instances):
        cell = instances[name][0]
        path = next((path for path, text in texts.items() if re.search(rf"cell\s*\(\s*\"?{cell}\b", text)), None)
        if path is None or f"{name}.A_MEN" not in activity:
            continue
        states = clock_pin_states(path)
        duty = {pin: activity[f"{name}.{pin}"][1] for pin in ("A_MEN", "A_REN", "A_WEN")}
        clock_cycles = activity[f"{name}.A_CLK"][0] / 2 * figures["workload_ns"] * 1e-9
        find = {key: next(state for state in states if re.fullmatch(pattern, state)) for key, pattern in
                (("read", r"A_MEN\s*&\s*!A_WEN\s*&\s*A_REN"), ("write", r"A_MEN\s*&\s*A_WEN\s*&\s*!A_REN"),
                 ("both", r"A_MEN\s*&\s*A_WEN\s*&\s*A_REN"))}
        data = [activity[key][0] for key in activity if key.startswith(f"{name}.A_DIN[")]
        write_net = next(net for pin, net in instances[name][1] if pin == "A_WEN")
        srams[name] = {
            "cell": cell, "duty": duty, "cycles": clock_cycles, "states": states, "find": find,
            "credited": {key: state_probability(state, duty) * clock_cycles for key, state in find.items()},
            "clock_mw": sum(state_probability(state, duty) * energy for state, energy in states.items())
                        * clock_cycles / figures["workload_ns"],
            "data": sum(data) / len(data) * figures["workload_ns"] * 1e-9 / clock_cycles if data else 0.0,
            "write_source": source_of(write_net),
        }
    if srams:
        lines = []
        for name, sram in srams.items():
            duty, cycles = sram["duty"], sram["cycles"]
            lines.append([name, sram["cell"].replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""),
                          f"{duty['A_MEN']:.4f}", f"{duty['A_REN']:.4f}", f"{duty['A_WEN']:.4f}",
                          f"{duty['A_MEN'] * cycles:.0f}", f"{duty['A_REN'] * cycles:.0f}", f"{duty['A_WEN'] * cycles:.0f}",
                          f"{sram['data']:.3f}", mw(power[name])])
        print(f"SRAM enables in the workload ({next(iter(srams.values()))['cycles']:.1f} clock cycles)\n")
        print(table(["Instance", "Shape", "P(MEN)", "P(REN)", "P(WEN)", "MEN cycles", "REN cycles", "WEN cycles",
                     "DIN toggles per bit and cycle", "Figure (mW)"], lines))

        # Every MEN cycle is a read or a write, and the writes on one write enable are split evenly among its SRAMs.
        sharing = collections.Counter(sram["write_source"] for sram in srams.values())
        lines = []
        for name, sram in srams.items():
            duty, cycles, credited = sram["duty"], sram["cycles"], sram["credited"]
            energy = {key: sram["states"][state] for key, state in sram["find"].items()}
            writes = duty["A_WEN"] * cycles / sharing[sram["write_source"]]
            reads = duty["A_MEN"] * cycles - writes
            extra = ((reads - credited["read"]) * energy["read"] + (writes - credited["write"]) * energy["write"]
                     - credited["both"] * energy["both"]) / figures["workload_ns"]
            lines.append([name, f"{credited['read'] / cycles:.4f}", f"{credited['read']:.0f}", f"{credited['write']:.0f}",
                          f"{credited['both']:.0f}", mw(sram["clock_mw"]), mw(power[name] - sram["clock_mw"]),
                          f"{reads:.0f}", f"{writes:.0f}", mw(power[name]), mw(power[name] + extra)])
        total_figure = sum(power[name] for name in srams)
        total_extra = sum(float(line[-1]) for line in lines) - total_figure
        lines.append(["total", "", "", "", "", "", "", "", "", mw(total_figure), mw(total_figure + total_extra)])
        print("SRAM clock-pin states: accesses that the analysis credits and an estimate from the enables\n")
        print(table(["Instance", "P(read state)", "Reads credited", "Writes credited", "Both credited",
                     "Clock pin (mW)", "Other pins (mW)", "Reads (estimate)", "Writes (estimate)",
                     "Figure (mW)", "Estimate (mW)"], lines))
        for cell in sorted({sram["cell"] for sram in srams.values()}):
            sram = next(sram for sram in srams.values() if sram["cell"] == cell)
            print(f"{cell} clock pin per cycle: " + ", ".join(f"{state} {sram['states'][state]:.2f} pJ" for state in sram["states"]))
        print(f"\nSRAM estimate {total_extra:+.3f} mW against the figure, {report['name']} "
              f"{figures['power_mw'] + total_extra:.3f} mW instead of {figures['power_mw']:.3f} mW.\n")

    if arguments.grade:
        failures += compare_grades(arguments.grade, folder, period, power, instances, kinds, clock_cells,
                                   gate_of_net, gate_of_flop, unit_of, inputs, activity, figures,
                                   lambda name: root_of(inputs(name, clock_only=True)[0]),
                                   {name for name, (cell, _) in instances.items() if cell in blocks})

    for failure in failures:
        print(f"CHECK FAIL {failure}", file=sys.stderr)
    return 1 if failures else 0


def compare_grades(other, folder, period, power, instances, kinds, clock_cells, gate_of_net, gate_of_flop,
                   unit_of, inputs, activity, figures, clock_of, hardened):
    """Split each cell's power into a part drawn in every clock cycle and a part drawn per event.

    Both runs carry the same events per microsecond on the same layout, so a cell's power is
    a * f + b, and the two periods give a and b.
    """
    failures = []
    report = json.loads((other / "report.json").read_text())
    rows = [line.rstrip("\n").split("\t") for line in open(other / "power/instances.tsv")][1:]
    power_other = {row[0]: float(row[5]) * 1e3 for row in rows if len(row) == 6}
    activity_other = read_activity(other / "activity/activity.tcl")
    period_other = report["figures"].get("period_ns") or round(2e9 / activity_other["core_clk"][0], 4)
    if set(power_other) != set(power):
        failures.append(f"{other} holds {len(set(power_other) ^ set(power))} instances that the other run lacks")
        return failures
    frequency, frequency_other = 1e3 / period, 1e3 / period_other
    if abs(frequency - frequency_other) < 1.0:
        failures.append("the two runs have the same clock period")
        return failures

    def split(name):
        slope = (power_other[name] - power[name]) / (frequency_other - frequency)
        return slope * frequency, power[name] - slope * frequency

    def category(name):
        kind = kinds.get(name)
        if name in clock_cells:
            if kind == "gate":
                return "clock gates"
            gate = gate_of_net.get(inputs(name)[0]) if inputs(name) else None
            return "clock tree behind a gate" if gate else "clock tree ahead of the gates"
        if kind == "flop":
            return "gated flops" if gate_of_flop.get(name) else "ungated flops"
        if kind == "macro":
            return "SRAM macros"
        return "logic and the rest"

    order = ["clock tree ahead of the gates", "clock gates", "ungated flops", "clock tree behind a gate",
             "gated flops", "logic and the rest", "SRAM macros"]
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in power:
        if name in hardened:
            continue
        row = sums[category(name)]
        cycle, event = split(name)
        row[0] += 1
        row[1] += power[name]
        row[2] += power_other[name]
        row[3] += cycle
        row[4] += event
    lines = []
    for name in order + ["total"]:
        if name == "total":
            values = [sum(column) for column in zip(*(sums[key] for key in order if key != "SRAM macros"))]
            name = "total without the SRAMs"
        else:
            values = sums[name]
        lines.append([name, values[0], mw(values[1]), mw(values[2]), mw(values[3]), mw(values[4])])
    print(f"Power drawn per core_clk cycle and per event, from {period} ns and {period_other} ns on one layout\n")
    print(table(["Cells", "Instances", f"{period} ns (mW)", f"{period_other} ns (mW)",
                 f"per cycle at {period} ns", "per event"], lines))
    if hardened:
        print("The hardened blocks are left out here, because each counts with its own run's figure.\n")
    print("The SRAM rows follow the analysis's weighting of the read state by the pins' separate duties, "
          "so they are not energy per cycle.\n")

    # flops by unit: clock pins at their toggle rate against data toggles
    clock_energy = {}
    for name, gate in gate_of_flop.items():
        cell = instances[name][0]
        data = [activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin, _ in instances[name][1] if pin in ("D", "SCD")]
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        if gate is None and clock > 0 and not any(data):
            clock_energy.setdefault((cell, clock_of(name)), []).append(power[name] * 1e-3 / (clock / 2))
    energy = {key: sorted(values)[len(values) // 2] for key, values in clock_energy.items()}
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name, gate in gate_of_flop.items():
        cell = instances[name][0]
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        row = by_unit[unit_of[name]]
        row[0] += 1
        row[1] += gate is None
        row[2] += power[name]
        row[3] += energy.get((cell, clock_of(name)), 0.0) * clock / 2 * 1e3
    lines = []
    for unit, row in sorted(by_unit.items(), key=lambda item: -item[1][2]):
        lines.append([unit, row[0], row[1], mw(row[2]), mw(row[3]), mw(row[2] - row[3])])
    print("Flops by unit: clock pins at their toggle rate and the rest, at the first run's period\n")
    print(table(["Unit", "Flops", "Ungated", "Flops (mW)", "Clock pins (mW)", "Data and the rest (mW)"], lines))
    print("Clock-pin energy per cycle, the median over ungated flops whose data pins never toggle: "
          + ", ".join(f"{cell} on {clock} {value * 1e15:.1f} fJ ({len(clock_energy[(cell, clock)])} flops)"
                      for (cell, clock), value in sorted(energy.items()))
          + ".\n")
    missing = {(instances[name][0], clock_of(name)) for name in gate_of_flop} - set(energy)
    if missing:
        print("No such flop for " + ", ".join(f"{cell} on {clock}" for cell, clock in sorted(missing))
              + ", whose clock pins count as zero above.\n")
    return failures


if __name__ == "__main__":
    sys.exit(main())
