#!/usr/bin/env python3
# handoff_references.py SDC OUT: each clock's reference pin in constraints that sign-off resolved
# in a session of one corner, one line "clock pin" a clock

import re
import sys


def fail(message):
    sys.exit("hand-off references: FAIL: " + message)


def main():
    if len(sys.argv) != 3:
        fail("usage: handoff_references.py SDC OUT")
    sdc_file, out_file = sys.argv[1:]
    try:
        with open(sdc_file) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"{sdc_file} could not be read ({error.strerror})")

    found = {}
    for number, line in enumerate(lines, 1):
        if "-reference_pin" not in line:
            continue
        match = re.search(r"-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^}]+)\}\]", line)
        if not match:
            fail(f"{sdc_file}:{number}: a reference pin in a form that is not read: {line}")
        clock, pin = match.groups()
        found.setdefault(clock, set()).add(pin)
    if not found:
        fail(f"{sdc_file} gives no reference pin")

    with open(out_file, "w") as stream:
        for clock in sorted(found):
            if len(found[clock]) != 1:
                fail(f"{clock} has {len(found[clock])} reference pins in {sdc_file}: {' '.join(sorted(found[clock]))}")
            pin = next(iter(found[clock]))
            stream.write(f"{clock} {pin}\n")
            print(f"hand-off references: {clock}: {pin}")


if __name__ == "__main__":
    main()
