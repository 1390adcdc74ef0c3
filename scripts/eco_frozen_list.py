#!/usr/bin/env python3
"""Exceptions of the ECO's frozen check, from the released and the changed final netlist.

Every cell that the ECO removed must lie only in the fan-in of the changed end points in the
released netlist, and every new clock sink must be a new register of the change list. With
--config, the check fails unless the configuration's except list names exactly these cells;
with --write, it prints the list for the configuration.
"""

import argparse
import json
import re
import sys
import tomllib

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_cones import Netlist, is_output, read_liberty  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|PHY_|DECAP)")


def fail(message):
    print(f"eco frozen list: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--config")
    parser.add_argument("--write")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    released = Netlist(arguments.released, cells)
    changed = Netlist(arguments.changed, cells)
    with open(arguments.changes) as handle:
        changes = json.load(handle)

    new_registers = {register["name"] for register in changes["registers"]}
    end_pins = set()
    for point in changes["endpoints"]:
        if "inst" in point:
            end_pins.add((point["inst"], point["pin"]))
        else:
            end_pins.add(("port", point["port"]))

    removed = sorted(name for name in released.instances if name not in changed.instances and not PHYSICAL.match(name))
    added = sorted(name for name in changed.instances if name not in released.instances and not PHYSICAL.match(name))

    # a removed cell may drive only removed cells and the old inputs of changed end points
    removed_set = set(removed)
    faults = []
    for name in removed:
        instance = released.instances[name]
        master = cells[instance["master"]]
        if master["sequential"] or master["buses"]:
            faults.append(f"{name} ({instance['master']}) is a register, clock gate or macro")
            continue
        for pin, net in instance["pins"].items():
            if not is_output(master, pin):
                continue
            for load, load_pin in released.loads.get(net, []):
                if load in removed_set or (load, load_pin) in end_pins:
                    continue
                faults.append(f"{name} drives {load}/{load_pin}, which is neither removed nor a changed end point")
            if net in released.ports and ("port", net) not in end_pins:
                faults.append(f"{name} drives the port {net}, which is no changed end point")
    for name in added:
        if name in new_registers:
            continue
        if cells[changed.instances[name]["master"]]["sequential"]:
            faults.append(f"{name} is a new register or clock gate that the change list does not name")

    # every new register is in the changed netlist, on a clock
    for name in sorted(new_registers):
        if name not in changed.instances:
            faults.append(f"the new register {name} is not in the changed netlist")
        elif "CLK" not in changed.instances[name]["pins"]:
            faults.append(f"the new register {name} has no clock")
    for fault in faults[:40]:
        print(f"eco frozen list: {fault}")
    if faults:
        fail(f"{len(faults)} faults in the removed or added cells")

    names = sorted(set(removed) | new_registers)
    print(f"eco frozen list: {len(removed)} cells removed, all in the fan-in of the changed end points; "
          f"{len(added)} cells added, {len(new_registers)} of them new registers")

    if arguments.write:
        with open(arguments.write, "w") as handle:
            handle.write("except = [\n")
            for name in names:
                handle.write(f"  {json.dumps(name)},\n")
            handle.write("]\n")
        print(f"eco frozen list: {len(names)} names written to {arguments.write}")

    if arguments.config:
        with open(arguments.config, "rb") as handle:
            config = tomllib.load(handle)
        if "frozen" not in config:
            fail(f"{arguments.config} has no [frozen] table")
        if "except" not in config["frozen"]:
            fail(f"the [frozen] table of {arguments.config} has no except list")
        committed = set(config["frozen"]["except"])
        missing = sorted(set(names) - committed)
        extra = sorted(committed - set(names))
        for name in missing[:20]:
            print(f"eco frozen list: {name} is removed or a new sink, but not listed")
        for name in extra[:20]:
            print(f"eco frozen list: {name} is listed, but neither removed nor a new sink")
        if missing or extra:
            fail(f"the except list of {arguments.config} differs from the ECO: {len(missing)} missing, {len(extra)} extra")
        print(f"eco frozen list: the except list of {arguments.config} names exactly the {len(names)} cells")


if __name__ == "__main__":
    main()
