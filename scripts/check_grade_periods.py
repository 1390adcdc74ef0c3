#!/usr/bin/env python3
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# the top's interface budgets in its SDC and the ports that the limits give them to
INTERFACE_SDC = "constraints/psc_top/common.sdc"
INTERFACE_BUDGETS = {"axi_budget": "m_axi_*", "eye_budget": "eye_*", "pixel_budget": "pix_*"}


def load(path, seen):
    # a configuration with every file that it includes, which add up
    data = tomllib.loads(Path(path).read_text())
    merged = [data]
    for included in data.get("include", []):
        if included not in seen:
            seen.add(included)
            merged += load(included, seen)
    return merged


def sdc_budgets(sdc, period):
    # the SDC's own expressions, evaluated by Tcl at the grade's period
    lines = [line for line in Path(sdc).read_text().splitlines()
             if re.match(r"set (%s) " % "|".join(INTERFACE_BUDGETS), line)]
    script = f"set clk_period {period}\n" + "\n".join(lines) + "\n"
    script += "".join(f'puts "{name} ${name}"\n' for name in INTERFACE_BUDGETS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise ValueError(f"{sdc}: {result.stderr.strip()}")
    return {name: float(value) for name, value in (line.split() for line in result.stdout.splitlines())}


def check(path, interface_sdc):
    failures = []
    parts = load(path, set())
    top = parts[0]
    design = json.loads(Path(top["design"]).read_text())
    design_ps = [round(clock["period_ns"] * 1000.0, 3) for clock in design["clocks"] if clock["port"] == "clk"]
    limit_ps = [round(clock["period_ns"] * 1000.0, 3) for part in parts for clock in part.get("timing", {}).get("clock", [])
                if clock["name"] == "clk" and "func" in clock.get("modes", ["func"])]
    modes = [mode for part in parts for mode in part.get("mode", [])]
    if len(design_ps) != 1:
        failures.append(f"{top['design']} gives {len(design_ps)} clk periods")
    if len(limit_ps) != 1:
        failures.append(f"the limits give {len(limit_ps)} clk periods in func")
    if not modes:
        failures.append("no mode")
    for mode in modes:
        value = mode.get("vars", {}).get("CLK_PERIOD")
        if value is None:
            failures.append(f"mode {mode['name']} sets no CLK_PERIOD")
            continue
        period = round(float(value), 3)
        for source, expected in ((top["design"], design_ps), ("the limits", limit_ps)):
            if len(expected) == 1 and abs(period - expected[0]) > 0.0015:
                failures.append(f"mode {mode['name']} sets CLK_PERIOD {value} ps, {source} {expected[0]} ps")
    ports = [port for part in parts for port in part.get("timing", {}).get("port", [])
             if port["name"] in INTERFACE_BUDGETS.values()]
    if ports and len(design_ps) == 1:
        budgets = sdc_budgets(interface_sdc, design_ps[0])
        for name, pattern in INTERFACE_BUDGETS.items():
            entries = [port for port in ports if port["name"] == pattern]
            if not entries:
                failures.append(f"the limits give {pattern} no budget")
            for port in entries:
                for side in ("input_ns", "output_ns"):
                    limit = round(port[side][1] * 1000.0, 3)
                    if abs(budgets[name] - limit) > 0.0005:
                        modes_named = ",".join(port.get("modes", ["func", "shift"]))
                        failures.append(f"{pattern} {side} in {modes_named}: {interface_sdc} gives {budgets[name]:g} ps, "
                                        f"the configuration {limit:g} ps")
    return failures, design_ps, modes


arguments = sys.argv[1:]
interface_sdc = INTERFACE_SDC
if arguments[:1] == ["--interface-sdc"]:
    interface_sdc, arguments = arguments[1], arguments[2:]
failed = 0
for path in arguments:
    try:
        failures, design_ps, modes = check(path, interface_sdc)
    except (OSError, KeyError, IndexError, ValueError, tomllib.TOMLDecodeError) as error:
        failures, design_ps, modes = [f"could not be read ({error})"], [], []
    for failure in failures:
        print(f"FAIL: {path}: {failure}")
    if failures:
        failed += 1
    else:
        print(f"{path}: {len(modes)} modes at {design_ps[0]} ps")
print(f"grade periods: {failed} of {len(arguments)} configurations fail")
sys.exit(1 if failed or not arguments else 0)
