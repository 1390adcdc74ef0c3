# workload power of each level from its sign-off report and hold cells from the census, against
# the specification's targets
# usage: check_power_hold.py LEVEL REPORT_JSON CENSUS_TXT POWER_LIMIT_MW HOLD_LIMIT ...
import json
import re
import sys

arguments = sys.argv[1:]
if not arguments or len(arguments) % 5:
    sys.exit("usage: check_power_hold.py LEVEL REPORT_JSON CENSUS_TXT POWER_LIMIT_MW HOLD_LIMIT ...")

failures = 0
for start in range(0, len(arguments), 5):
    level, report, census, power_limit, hold_limit = arguments[start:start + 5]
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"power and hold: FAIL: {report} has no power_mw figure")
    power = float(figures["power_mw"])
    with open(census) as handle:
        found = re.search(r"^hold cells (\d+) of (\d+) standard cells", handle.read(), re.M)
    if not found:
        sys.exit(f"power and hold: FAIL: {census} has no hold cell count")
    hold_cells = int(found.group(1))
    for name, value, limit in (("power_mw", power, float(power_limit)), ("hold_cells", hold_cells, int(hold_limit))):
        verdict = "PASS" if value <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{level:9} {name:10} {value:10.3f}  at most {limit:g}  {verdict}")

if failures:
    sys.exit(f"power and hold: FAIL: {failures} over their targets")
print("power and hold: PASS")
