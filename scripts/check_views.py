#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PIN_SIDES  # noqa: E402

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
# Pins end on the die edge; a shape within this distance of it counts as on that side.
EDGE_TOLERANCE = 0.01


def read_ports(path, top):
    """Port bits of the top module of a flat netlist, as {name: direction}."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb == "":
                ports[name] = direction
                continue
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError(f"{path}: no ports in module {top}")
    return ports


def groups(text, keyword):
    """Yield (name, body) of every Liberty group 'keyword("name") { ... }' in text."""
    for match in re.finditer(rf"(?<![\w_]){keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if not brace:
                raise ValueError(f"unbalanced group {keyword}({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        yield match.group(1), text[match.end():index - 1]


def first_value(body, table):
    match = re.search(rf"{table}\s*\(\s*\w+\s*\)\s*\{{\s*values\s*\(\s*\"\s*([-\d.eE+]+)", body)
    return float(match.group(1)) if match else None


class Liberty:
    def __init__(self, path, top, clock):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        library = re.search(r"^library\s*\(\s*\"?([^\")]+)", text, re.M)
        if not library:
            raise ValueError(f"{path}: no library group")
        self.library = library.group(1)
        self.voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))
        self.temperature = float(re.search(r"nom_temperature\s*:\s*([-\d.]+)", text).group(1))
        cells = dict(groups(text, "cell"))
        if top not in cells:
            raise ValueError(f"{path}: no cell {top}")
        self.pins = {}
        self.clocks = set()
        self.clock_to_output = {}
        self.min_period = {}
        for name, body in groups(cells[top], "pin"):
            own = re.sub(r"timing\s*\(\s*\)\s*\{.*", "", body, flags=re.S)
            direction = re.search(r"direction\s*:\s*(\w+)", own)
            self.pins[name] = direction.group(1) if direction else None
            if re.search(r"clock\s*:\s*true", own):
                self.clocks.add(name)
            for _, arc in groups(body, "timing"):
                if re.search(r"timing_type\s*:\s*minimum_period", arc):
                    self.min_period[name] = first_value(arc, "rise_constraint")
                # The late arc is the one without sdf_cond; the early one carries it.
                if (re.search(rf"related_pin\s*:\s*\"{re.escape(clock)}\"", arc)
                        and re.search(r"timing_type\s*:\s*rising_edge", arc) and "sdf_cond" not in arc):
                    value = first_value(arc, "cell_rise")
                    if value is not None:
                        self.clock_to_output[name] = value


class Abstract:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
        if not macro:
            raise ValueError(f"{path}: no MACRO {top}")
        body = macro.group(1)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            raise ValueError(f"{path}: no SIZE")
        self.width, self.height = map(float, size.groups())
        self.pins = {}
        for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"USE\s+(\w+)", pin_body)
            shapes = []
            layer = None
            for line in pin_body.splitlines():
                found = re.match(r"\s*LAYER\s+(\S+)", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                if found:
                    shapes.append((layer, *map(float, found.groups())))
            self.pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)
        obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
        self.obstructed = set(re.findall(r"LAYER\s+(\S+)", obstructions.group(1))) if obstructions else set()

    def side(self, shape):
        _, llx, lly, urx, ury = shape
        sides = []
        if llx <= EDGE_TOLERANCE:
            sides.append("west")
        if urx >= self.width - EDGE_TOLERANCE:
            sides.append("east")
        if lly <= EDGE_TOLERANCE:
            sides.append("south")
        if ury >= self.height - EDGE_TOLERANCE:
            sides.append("north")
        return sides


class Checker:
    def __init__(self, args):
        self.args = args
        self.misses = []
        self.notes = []

    def miss(self, text):
        self.misses.append(text)

    def check_netlist(self, ports):
        found = read_ports(self.args.netlist, self.args.top)
        for name in sorted(set(ports) - set(found)):
            self.miss(f"netlist: no port {name}")
        for name in sorted(set(found) - set(ports)):
            self.miss(f"netlist: port {name} is not in the reference")
        for name in sorted(set(ports) & set(found)):
            if ports[name] != found[name]:
                self.miss(f"netlist: {name} is {found[name]}, not {ports[name]}")

    def check_liberty(self, corner, liberty, ports):
        for name, direction in sorted(ports.items()):
            if name not in liberty.pins:
                self.miss(f"{corner} Liberty: no pin {name}")
            elif liberty.pins[name] != direction:
                self.miss(f"{corner} Liberty: {name} is {liberty.pins[name]}, not {direction}")
        for name in sorted(set(liberty.pins) - set(ports)):
            self.miss(f"{corner} Liberty: pin {name} is not a port")
        for clock in self.args.clocks:
            if clock not in liberty.clocks:
                self.miss(f"{corner} Liberty: {clock} is not a clock pin")
        if not liberty.clock_to_output:
            self.miss(f"{corner} Liberty: no clock-to-output arc from {self.args.clock}")
        self.notes.append(f"{corner}: library {liberty.library}, {liberty.voltage:.2f} V, {liberty.temperature:.0f} C, "
                          f"{len(liberty.pins)} pins, {len(liberty.clock_to_output)} outputs timed from {self.args.clock}")

    def check_corners(self, libraries):
        """Each corner's clock-to-output and least period must be shorter than the slower corner's."""
        shared = set.intersection(*(set(liberty.clock_to_output) for _, liberty in libraries))
        if not shared:
            self.miss("corners: no output has a clock-to-output arc in every view")
            return
        for (slower, slow), (faster, fast) in zip(libraries, libraries[1:]):
            wrong = sorted(name for name in shared if fast.clock_to_output[name] >= slow.clock_to_output[name])
            for name in wrong[:10]:
                self.miss(f"corners: {name} clock-to-output {fast.clock_to_output[name]:.1f} ps at {faster} "
                          f"is not below {slow.clock_to_output[name]:.1f} ps at {slower}")
            if len(wrong) > 10:
                self.miss(f"corners: {len(wrong) - 10} more outputs as above at {faster}")
            for clock in self.args.clocks:
                periods = (slow.min_period.get(clock), fast.min_period.get(clock))
                if None in periods:
                    self.miss(f"corners: {clock} has no minimum_period at {slower} or {faster}")
                elif periods[1] >= periods[0]:
                    self.miss(f"corners: {clock} minimum period {periods[1]:.1f} ps at {faster} "
                              f"is not below {periods[0]:.1f} ps at {slower}")
        for clock in self.args.clocks:
            figures = ", ".join(f"{corner} {liberty.min_period.get(clock) or 0:.1f}" for corner, liberty in libraries)
            self.notes.append(f"minimum period of {clock} (ps): {figures}")
        example = self.args.example if self.args.example in shared else sorted(shared)[0]
        figures = ", ".join(f"{corner} {liberty.clock_to_output[example]:.1f}" for corner, liberty in libraries)
        self.notes.append(f"clock-to-output of {example} (ps, least slew and load): {figures}")
        self.notes.append(f"{len(shared)} outputs compared between corners")

    def check_abstract(self, ports):
        abstract = Abstract(self.args.lef, self.args.top)
        for name, direction in sorted(ports.items()):
            if name not in abstract.pins:
                self.miss(f"LEF: no pin {name}")
                continue
            lef_direction, use, shapes = abstract.pins[name]
            if lef_direction is None or lef_direction.lower() != direction:
                self.miss(f"LEF: {name} is {lef_direction}, not {direction}")
            rule = next((rule for rule in PIN_SIDES if re.match(rule[0], name)), None)
            if rule is None:
                self.miss(f"LEF: {name} has no side in the floorplan rules")
                continue
            _, side, layers = rule
            if not shapes:
                self.miss(f"LEF: {name} has no shape")
            for shape in shapes:
                if shape[0] not in layers:
                    self.miss(f"LEF: {name} on {shape[0]}, not on {' or '.join(sorted(layers))}")
                if side not in abstract.side(shape):
                    self.miss(f"LEF: {name} is not on the {side} edge")
        for name, use in SUPPLY_PINS.items():
            if name not in abstract.pins:
                self.miss(f"LEF: no supply pin {name}")
            elif abstract.pins[name][1] != use:
                self.miss(f"LEF: {name} has USE {abstract.pins[name][1]}, not {use}")
        for name in sorted(set(abstract.pins) - set(ports) - set(SUPPLY_PINS)):
            self.miss(f"LEF: pin {name} is not a port")
        missing = sorted(layer for layer in self.args.obstructed if layer not in abstract.obstructed)
        if missing:
            self.miss(f"LEF: no obstruction on {', '.join(missing)}")
        self.notes.append(f"LEF: {abstract.width} by {abstract.height} um, {len(abstract.pins)} pins, "
                          f"obstructions on {len(abstract.obstructed)} layers")

    def run(self):
        ports = read_ports(self.args.ports, self.args.top)
        self.notes.append(f"{len(ports)} port bits in {self.args.ports}")
        self.check_netlist(ports)
        libraries = []
        for entry in self.args.lib:
            corner, _, path = entry.partition("=")
            if not path:
                raise ValueError(f"--lib takes CORNER=FILE, not {entry}")
            liberty = Liberty(path, self.args.top, self.args.clock)
            self.check_liberty(corner, liberty, ports)
            libraries.append((corner, liberty))
        if len(libraries) < 2:
            raise ValueError("at least two corners are needed to compare them")
        self.check_corners(libraries)
        self.check_abstract(ports)
        return not self.misses


def main():
    parser = argparse.ArgumentParser(description="Ports, clocks and corners of a block's hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", required=True, help="netlist whose top module gives the reference ports")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="CORNER=FILE, from the slowest corner to the fastest")
    parser.add_argument("--clock", required=True, help="clock of the clock-to-output comparison")
    parser.add_argument("--clocks", nargs="+", required=True, help="ports that must be clock pins")
    parser.add_argument("--obstructed", nargs="+", default=[], help="layers that must be obstructed")
    parser.add_argument("--example", default="", help="output whose clock-to-output is printed")
    args = parser.parse_args()
    checker = Checker(args)
    try:
        passed = checker.run()
    except Exception as error:
        # A check that can't run fails too, with its own exit code.
        print(f"check_views: {type(error).__name__}: {error}", file=sys.stderr)
        return 2
    for note in checker.notes:
        print(f"note: {note}")
    for miss in checker.misses:
        print(f"MISS {miss}")
    print("VIEWS PASS" if passed else f"VIEWS FAIL ({len(checker.misses)} misses)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
