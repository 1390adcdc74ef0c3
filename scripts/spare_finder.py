#!/usr/bin/env python3
# Nearest free spares of each function to a point, a net or an instance of a routed layout. A
# spare is free while every input sits on a tie net of its own cluster and its output is open.
# Distances are x plus y, in um, from the spare's center.

import argparse
import re
import sys

FUNCTIONS = {
    "SDFH": "flop", "INV": "inverter", "BUF": "buffer", "NAND2": "nand2", "NOR2": "nor2",
    "OAI21": "oai21", "OAI22": "oai22", "AOI21": "aoi21", "XOR2": "xor2", "AO22": "ao22",
    "AO32": "ao32", "TIEHI": "tie_high", "TIELO": "tie_low",
}
OUTPUTS = {"Y", "QN", "Q", "H", "L"}
SPARE_NAME = re.compile(r"^spare_(c\d+)_(\w+)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def function_of(master):
    base = master.split("_ASAP7")[0]
    for prefix, function in sorted(FUNCTIONS.items(), key=lambda item: -len(item[0])):
        if re.match(prefix + r"x\d", base) or re.match(prefix + r"x\dp?\d*f?$", base):
            return function
    return None


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, def_path, lef_paths):
        self.sizes = read_lef_sizes(lef_paths)
        self.insts = {}
        self.nets = {}
        self.inst_pins = {}
        self._read(def_path)

    def _read(self, def_path):
        units = 1000.0
        section = None
        record = []
        with open(def_path) as text:
            for line in text:
                stripped = line.strip()
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                    continue
                if re.match(r"^(COMPONENTS|NETS) \d+ ;", stripped):
                    section = stripped.split()[0]
                    continue
                if stripped in ("END COMPONENTS", "END NETS"):
                    section = None
                    continue
                if section is None:
                    continue
                if stripped.startswith("- "):
                    record = [stripped]
                elif record:
                    record.append(stripped)
                if record and (stripped.endswith(";") or (section == "NETS" and "+" in stripped)):
                    if section == "COMPONENTS":
                        self._component(" ".join(record), units)
                    else:
                        self._net(" ".join(record))
                    record = []
        if not self.insts or not self.nets:
            sys.exit("spare finder: FAIL: no components or nets read from %s" % def_path)

    def _component(self, text, units):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            return
        name, master, x, y, orient = match.groups()
        name = unescape(name)
        width, height = self.sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.insts[name] = {
            "master": master,
            "x": int(x) / units + width / 2,
            "y": int(y) / units + height / 2,
        }

    def _net(self, text):
        head = text.split("+")[0]
        match = re.match(r"- (\S+)(.*)", head)
        name, rest = match.groups()
        name = unescape(name)
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
        self.nets[name] = pins
        for inst, pin in pins:
            self.inst_pins.setdefault(inst, {})[pin] = name

    def net_of(self, inst, pin):
        return self.inst_pins.get(inst, {}).get(pin)

    def center(self, points):
        if not points:
            sys.exit("spare finder: FAIL: nothing to measure from")
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def net_center(self, net):
        if net not in self.nets:
            sys.exit("spare finder: FAIL: no net %s" % net)
        points = [(self.insts[inst]["x"], self.insts[inst]["y"]) for inst, _ in self.nets[net] if inst in self.insts]
        return self.center(points)

    def inst_center(self, name):
        if name not in self.insts:
            sys.exit("spare finder: FAIL: no instance %s" % name)
        return (self.insts[name]["x"], self.insts[name]["y"])

    def spares(self):
        found = []
        for name, inst in self.insts.items():
            match = SPARE_NAME.match(name)
            if not match:
                continue
            cluster = match.group(1)
            function = function_of(inst["master"])
            if function is None:
                sys.exit("spare finder: FAIL: spare %s of master %s has no known function" % (name, inst["master"]))
            pins = self.inst_pins.get(name, {})
            tie = re.compile(r"^spare_%s_tie\d+$" % cluster)
            if function in ("tie_high", "tie_low"):
                free = all(pin not in OUTPUTS for pin in pins) and function == "tie_high"
            else:
                inputs_tied = all(tie.match(net) for pin, net in pins.items() if pin not in OUTPUTS)
                output_open = not any(pin in OUTPUTS for pin in pins)
                free = inputs_tied and output_open
            found.append({"instance": name, "cluster": cluster, "function": function, "master": inst["master"],
                          "x": inst["x"], "y": inst["y"], "free": free})
        if not found:
            sys.exit("spare finder: FAIL: the layout has no spare cells")
        return found

    def nearest(self, point, count=3, functions=None):
        table = {}
        for spare in self.spares():
            if not spare["free"] or (functions and spare["function"] not in functions):
                continue
            spare = dict(spare, distance=abs(spare["x"] - point[0]) + abs(spare["y"] - point[1]))
            table.setdefault(spare["function"], []).append(spare)
        return {function: sorted(entries, key=lambda s: (s["distance"], s["instance"]))[:count]
                for function, entries in sorted(table.items())}


def main():
    parser = argparse.ArgumentParser(description="nearest free spares of each function")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--at", help="X,Y in um")
    where.add_argument("--net")
    where.add_argument("--inst")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    layout = Layout(args.def_path, args.lef)
    if args.at:
        point = tuple(float(value) for value in args.at.split(","))
    elif args.net:
        point = layout.net_center(args.net)
    else:
        point = layout.inst_center(args.inst)

    print("spares nearest to (%.2f, %.2f)" % point)
    print("%-10s %-22s %-8s %-30s %9s" % ("function", "instance", "cluster", "master", "distance"))
    for function, entries in layout.nearest(point, args.count).items():
        for spare in entries:
            print("%-10s %-22s %-8s %-30s %9.2f" % (function, spare["instance"], spare["cluster"], spare["master"],
                                                    spare["distance"]))


if __name__ == "__main__":
    main()
