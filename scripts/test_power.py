#!/usr/bin/env python3
"""Table of the test-mode power and IR runs of make test-power, with the checks of their settings.

The partition's memory-test configurations add each SRAM's BIST accesses as power.macro_mw,
and the top's configurations give each partition the power of the partition's run in the
same mode. Both numbers are typed into the configurations, so they are checked here against
the runs: the SRAM figure against the accesses counted in the run's activity at the Liberty's
energies, and the partition figure against the partition's result.
"""
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from power_table import clock_pin_states  # noqa: E402

folder = Path(sys.argv[1])
LEVELS = {"echo_part": 2.0, "echo_top": 1.0}
GRADES = {"115": "", "135": "_135"}
ACTIVITIES = ("mbist", "shift")
SRAMS = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 10240, "RM_IHPSG13_1P_256x48_c2_bm_bist": 5120}
TOLERANCE = 0.01
failures = []
rows = []
results = {}


def activity_of(run):
    text = (run / "activity" / "activity.tcl").read_text()
    return {name: (float(rate), float(duty))
            for name, rate, duty in re.findall(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', text, re.M)}


def scan_toggle_rate(activity):
    """Mean toggles per shift cycle at the Q pins of the scan flops."""
    clock = activity["core_clk"][0] / 2.0
    rates = [activity[name[:-4] + ".Q"][0] / clock
             for name in activity if name.endswith(".SCD") and name[:-4] + ".Q" in activity]
    if not rates:
        raise ValueError("no scan flop in the activity")
    return sum(rates) / len(rates), len(rates), clock


def bist_access_power(run, activity, window_ns, setting):
    """Each SRAM's BIST accesses from the run, and the power that they give at the Liberty's
    read and write energies, against the configuration's power.macro_mw."""
    energies = {}
    for path in (run / "power").glob("macro*.lib"):
        cell = re.search(r'cell\s*\(\s*"?(\w+)', path.read_text())[1]
        states = clock_pin_states(path)
        energies[cell] = (next(value for key, value in states.items() if re.fullmatch(r"A_MEN\s*&\s*!A_WEN\s*&\s*A_REN", key)),
                          next(value for key, value in states.items() if re.fullmatch(r"A_MEN\s*&\s*A_WEN\s*&\s*!A_REN", key)))
    cells = dict(line.split("\t")[:2] for line in (run / "power" / "instances.tsv").read_text().splitlines()[1:])
    notes = []
    for cell, expected in SRAMS.items():
        mine = sorted(name for name, kind in cells.items() if kind == cell)
        if not mine:
            raise ValueError(f"no instance of {cell} found in the run's netlist")
        read, write = energies[cell]
        for name in mine:
            clock = activity[f"{name}.A_CLK"][0] / 2.0
            accesses = activity[f"{name}.A_BIST_MEN"][1] * clock * window_ns * 1e-9
            if abs(accesses - expected) > 2:
                failures.append(f"{run.name}: {name} has {accesses:.0f} BIST accesses in the window, not {expected}")
            power = accesses / 2 * (read + write) / window_ns
            if abs(power - setting[cell]) > TOLERANCE * setting[cell]:
                failures.append(f"{run.name}: {name} BIST accesses give {power:.3f} mW, power.macro_mw says {setting[cell]}")
        notes.append(f"{len(mine)} x {cell.replace('RM_IHPSG13_1P_', '').replace('_c2_bm_bist', '')} {setting[cell]} mW")
    return ", ".join(notes)


for level, limit in LEVELS.items():
    for grade, suffix in GRADES.items():
        for activity_name in ACTIVITIES:
            name = f"{level}{suffix}_{activity_name}"
            run = folder / name
            try:
                config = tomllib.loads(Path(f"signoff/{name}.toml").read_text())
                setting = config["power"].get("macro_mw", {})
                report = json.loads((run / "report.json").read_text())
                for check in ("power", "ir"):
                    if report["checks"][check]["status"] != "pass":
                        failures.append(f"{name}: {check} {report['checks'][check]['status']}")
                figures = report["figures"]
                power, drop, window = figures["power_mw"], figures["ir_drop_pct"], figures["workload_ns"]
                activity = activity_of(run)
                extra = ""
                if activity_name == "shift":
                    rate, flops, clock = scan_toggle_rate(activity)
                    extra = f"{rate:.3f} toggles per cycle at {flops} scan flops, {clock / 1e6:.1f} MHz"
                if level == "echo_part" and activity_name == "mbist":
                    extra = "BIST accesses added: " + bist_access_power(run, activity, window, setting)
                if level == "echo_top":
                    part = results.get(f"echo_part{suffix}_{activity_name}")
                    if part is None:
                        failures.append(f"{name}: no partition result to compare")
                    elif abs(setting.get("echo_part", 0.0) - part) > 0.005 * part:
                        failures.append(f"{name}: power.macro_mw gives echo_part {setting.get('echo_part')} mW, "
                                        f"its run {part:.2f} mW")
                    own = power - 4 * setting.get("echo_part", 0.0)
                    extra = f"own cells {own:.2f} mW, each partition {setting.get('echo_part')} mW"
            except (OSError, KeyError, ValueError, StopIteration, tomllib.TOMLDecodeError) as error:
                failures.append(f"{name}: no figures ({error})")
                continue
            results[name] = power
            if drop > limit:
                failures.append(f"{name}: IR drop {drop:.4f}% over {limit}%")
            rows.append(f"{name:<19} {window / 1000.0:8.2f} us {power:8.2f} mW {drop:7.4f}% of {limit:.0f}%  {extra}")

print(f"{'configuration':<19} {'window':>11} {'power':>11} {'IR drop':>14}")
print("\n".join(rows))
for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(1)
print("test-power: both levels at both grades in the memory test and in scan shift, every IR drop within its limit")
