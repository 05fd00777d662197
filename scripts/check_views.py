#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import KEEPOUT_SIZE, PIN_SIDES  # noqa: E402

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
# Pins end on the die edge; a shape within this distance of it counts as on that side.
EDGE_TOLERANCE = 0.01
# A model's arc may differ from the flat timing by 1% or 1 ps, whichever is larger.
ARC_SHARE = 0.01
ARC_PS = 1.0
# The standalone constraints' slack may differ from sign-off's by 2% of the main clock's period.
# A share of the slack itself would be meaningless for hold, which closes within a few ps.
SLACK_SHARE_OF_PERIOD = 0.02
ARC_KINDS = ("setup", "hold", "late", "early")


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


def numbers(text):
    return [float(value) for value in text.split(",")]


def read_table(body, table, templates):
    """(index_2, first row) of a Liberty table, or None where the arc has no such table. The first
    row and, for a constraint, its first entry stand for zero slews, as the flat timing is taken."""
    found = list(groups(body, table))
    if not found:
        return None
    template, content = found[0]
    indexes = {key: numbers(value) for key, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', content)}
    indexes = {**templates.get(template, {}), **indexes}
    values = re.search(r"values\s*\((.*?)\)\s*;", content, re.S)
    if not values:
        raise ValueError(f"table {table} without values")
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
    if indexes.get("index_1", [None])[0] != 0.0:
        raise ValueError(f"table {table} does not start at zero slew")
    if table.endswith("_constraint") and indexes.get("index_2", [None])[0] != 0.0:
        raise ValueError(f"table {table} does not start at zero slew")
    return indexes.get("index_2"), rows[0]


def interpolate(xs, ys, x):
    """Linear interpolation along a table row, extrapolated from the end segments."""
    if not xs or len(xs) != len(ys):
        raise ValueError("table row and index differ in length")
    if len(xs) == 1:
        return ys[0]
    segment = next((index for index in range(len(xs) - 1) if x <= xs[index + 1]), len(xs) - 2)
    low, high = xs[segment], xs[segment + 1]
    return ys[segment] + (ys[segment + 1] - ys[segment]) * (x - low) / (high - low)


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
        first = text.split("\n", 1)[0].strip()
        self.header = first if first.startswith("/*") and first.endswith("*/") else None
        templates = {}
        for name, body in groups(text, "lu_table_template"):
            templates[name] = {key: numbers(value) for key, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', body)}
        cells = dict(groups(text, "cell"))
        if top not in cells:
            raise ValueError(f"{path}: no cell {top}")
        self.pins = {}
        self.capacitance = {}
        self.clocks = set()
        self.clock_to_output = {}
        self.min_period = {}
        # (pin, clock, kind): (rise, fall), where a constraint is read at zero slews and a
        # clock-to-output arc is kept as (load index, first row) for each edge.
        self.arcs = {}
        for name, body in groups(cells[top], "pin"):
            own = re.sub(r"timing\s*\(\s*\)\s*\{.*", "", body, flags=re.S)
            direction = re.search(r"direction\s*:\s*(\w+)", own)
            self.pins[name] = direction.group(1) if direction else None
            capacitance = re.search(r"(?<![\w_])capacitance\s*:\s*([-\d.eE+]+)", own)
            self.capacitance[name] = float(capacitance.group(1)) if capacitance else 0.0
            if re.search(r"clock\s*:\s*true", own):
                self.clocks.add(name)
            for _, arc in groups(body, "timing"):
                related = re.search(r"related_pin\s*:\s*\"(\w+)\"", arc)
                kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
                kind = kind.group(1) if kind else "combinational"
                arc_kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(kind)
                if kind == "rising_edge":
                    arc_kind = "early" if "sdf_cond" in arc else "late"
                if related and arc_kind:
                    tables = ("rise_constraint", "fall_constraint") if arc_kind in ("setup", "hold") \
                        else ("cell_rise", "cell_fall")
                    edges = tuple(read_table(arc, table, templates) for table in tables)
                    if arc_kind in ("setup", "hold"):
                        edges = tuple(edge[1][0] if edge else None for edge in edges)
                    self.arcs[(name, related.group(1), arc_kind)] = edges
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
        self.header = text.split("\n", 1)[0]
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
        self.obstructions = {}
        layer = None
        for line in (obstructions.group(1).splitlines() if obstructions else []):
            found = re.match(r"\s*LAYER\s+(\S+)\s*;\s*$", line)
            if found:
                layer = found.group(1)
                self.obstructions.setdefault(layer, [])
                continue
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$", line)
            if found and layer:
                self.obstructions[layer].append(tuple(map(float, found.groups())))
            elif line.strip():
                raise ValueError(f"{path}: unread obstruction line: {line.strip()}")
        self.obstructed = set(self.obstructions)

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


def overlap(first, second):
    """Area that two rectangles share."""
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def clip(rect, window):
    clipped = (max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def union_area(rects):
    """Area that a set of rectangles covers together, from vertical slabs at every edge."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] < right and rect[2] > left)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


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
        if not liberty.header or not liberty.header.startswith("/* Written by "):
            self.miss(f"{corner} Liberty: the first line does not name the generator")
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
        if not abstract.header.startswith("# Written by "):
            self.miss("LEF: the first line does not name the generator")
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
                continue
            if abstract.pins[name][1] != use:
                self.miss(f"LEF: {name} has USE {abstract.pins[name][1]}, not {use}")
            for layer in SUPPLY_LAYERS:
                if not any(shape[0] == layer for shape in abstract.pins[name][2]):
                    self.miss(f"LEF: {name} has no strap on {layer}")
        for name in sorted(set(abstract.pins) - set(ports) - set(SUPPLY_PINS)):
            self.miss(f"LEF: pin {name} is not a port")
        self.check_obstructions(abstract)
        self.notes.append(f"LEF: {abstract.width} by {abstract.height} um, {len(abstract.pins)} pins, "
                          f"obstructions on {len(abstract.obstructed)} layers")

    def check_obstructions(self, abstract):
        """Signal layers closed over the outline but the keep-out, supply layers open over the straps."""
        width, height = abstract.width, abstract.height
        keepout = (width - KEEPOUT_SIZE, height - KEEPOUT_SIZE, width, height)
        outside = [(0.0, 0.0, width, keepout[1]), (0.0, keepout[1], keepout[0], height)]
        needed = union_area(outside)
        for layer in SIGNAL_LAYERS:
            rects = abstract.obstructions.get(layer)
            if not rects:
                self.miss(f"LEF: no obstruction on {layer}")
                continue
            if any(overlap(rect, keepout) > 0 for rect in rects):
                self.miss(f"LEF: obstruction on {layer} reaches into the keep-out")
            covered = union_area([piece for rect in rects for window in outside
                                  for piece in [clip(rect, window)] if piece])
            if covered < needed * (1 - 1e-9):
                self.miss(f"LEF: {layer} is open over {needed - covered:.3f} um2 outside the keep-out")
        straps = [shape for name in SUPPLY_PINS if name in abstract.pins for shape in abstract.pins[name][2]]
        for layer in SUPPLY_LAYERS:
            rects = abstract.obstructions.get(layer, [])
            if any(overlap(rect, strap[1:]) > 0 for rect in rects for strap in straps if strap[0] == layer):
                self.miss(f"LEF: obstruction on {layer} covers a supply strap")
        for layer in sorted(set(abstract.obstructions) - set(SIGNAL_LAYERS) - set(SUPPLY_LAYERS)):
            self.miss(f"LEF: obstruction on {layer}, which is no routing layer of the block")
        if self.args.keepout_free:
            # The monitor's feed may cross the keep-out on any layer.
            for layer in SUPPLY_LAYERS:
                if any(overlap(rect, keepout) > 0 for rect in abstract.obstructions.get(layer, [])):
                    self.miss(f"LEF: obstruction on {layer} reaches into the keep-out")
            for name in sorted(abstract.pins):
                for shape in abstract.pins[name][2]:
                    if overlap(shape[1:], keepout) > 0:
                        self.miss(f"LEF: {name} has a shape on {shape[0]} in the keep-out")
                        break
            self.notes.append("LEF: keep-out free of every shape on every layer")
        self.notes.append(f"LEF: keep-out {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f} open on "
                          f"{SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")

    def check_arcs(self, corner, liberty, path):
        """The model's port arcs against the flat timing of the session that wrote it."""
        flat = {}
        load = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0] in ("mode", "corner"):
                    continue
                if words[0] == "load" and len(words) == 2:
                    load = float(words[1])
                elif words[0] in ARC_KINDS and len(words) == 5:
                    flat[(words[1], words[2], words[0])] = tuple(None if value == "-" else float(value) for value in words[3:])
                else:
                    raise ValueError(f"{path}: unread line: {line.strip()}")
        if load is None or not flat:
            raise ValueError(f"{path}: no load or no port times")
        exempt = set(self.args.exempt)
        allowed = {}
        for entry in self.args.pessimistic:
            fields = entry.split(":")
            if len(fields) != 4:
                raise ValueError(f"--pessimistic {entry}: expected MODE:KIND:PORT:PS")
            if fields[0] == self.args.mode:
                allowed[(fields[2], fields[1])] = float(fields[3])
        compared = 0
        worst = (0.0, "")
        misses = []
        for key in sorted(set(flat) | set(liberty.arcs)):
            pin, clock, kind = key
            if pin in exempt:
                continue
            if key not in liberty.arcs:
                misses.append(f"model has no {kind} arc of {pin} from {clock}")
                continue
            if key not in flat:
                misses.append(f"{kind} arc of {pin} from {clock} has no flat path")
                continue
            for edge, model, measured in zip(("rise", "fall"), liberty.arcs[key], flat[key]):
                if model is None and measured is None:
                    continue
                if model is None or measured is None:
                    misses.append(f"{kind} of {pin} from {clock} ({edge}) is only in the "
                                  f"{'flat timing' if model is None else 'model'}")
                    continue
                if kind in ("late", "early"):
                    model = interpolate(model[0], model[1], load + liberty.capacitance[pin])
                compared += 1
                difference = model - measured
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{kind} of {pin} ({edge})")
                within = abs(difference) <= max(ARC_PS, ARC_SHARE * abs(measured))
                if not within and (pin, kind) in allowed and 0 < difference <= allowed[(pin, kind)]:
                    self.notes.append(f"arcs {self.args.mode} {corner}: {kind} of {pin} from {clock} ({edge}) is "
                                      f"{model:.1f} ps in the model and {measured:.1f} ps flat, within the "
                                      f"{allowed[(pin, kind)]:g} ps allowed above it")
                    continue
                if not within:
                    misses.append(f"{kind} of {pin} from {clock} ({edge}) is {model:.1f} ps in the model "
                                  f"and {measured:.1f} ps flat")
        for text in misses[:10]:
            self.miss(f"arcs {self.args.mode} {corner}: {text}")
        if len(misses) > 10:
            self.miss(f"arcs {self.args.mode} {corner}: {len(misses) - 10} more as above")
        if not compared:
            self.miss(f"arcs {self.args.mode} {corner}: no arc compared")
        self.notes.append(f"arcs {self.args.mode} {corner}: {compared} compared with the flat timing at {load:g} fF, "
                          f"largest difference {worst[0]:+.2f} ps ({worst[1] or 'none'})")

    def check_slack(self, corner, signoff_path, standalone_path):
        """Slack and timed endpoints of the standalone constraints against the committed ones in the same corner."""
        figures = []
        counts = []
        period = None
        for path in (signoff_path, standalone_path):
            slacks = {}
            endpoints = {}
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words[:1] == ["slack"] and len(words) == 3:
                        slacks[words[1]] = float(words[2])
                    elif words[:1] == ["endpoints"] and len(words) == 3:
                        endpoints[words[1]] = int(words[2])
                    elif words[:2] == ["clock", self.args.clock]:
                        period = float(words[words.index("period") + 1])
            figures.append(slacks)
            counts.append(endpoints)
        self.check_endpoints(corner, *counts)
        if period is None:
            raise ValueError(f"{signoff_path}: no period of {self.args.clock}")
        limit = SLACK_SHARE_OF_PERIOD * period
        for kind in ("setup", "hold"):
            if kind not in figures[0] or kind not in figures[1]:
                self.miss(f"slack {self.args.mode} {corner}: no {kind} slack in both files")
        for kind in sorted(set(figures[0]) & set(figures[1])):
            signoff, standalone = figures[0][kind], figures[1][kind]
            if abs(standalone - signoff) > limit:
                self.miss(f"slack {self.args.mode} {corner}: {kind} {standalone:.1f} ps with the standalone constraints, "
                          f"{signoff:.1f} ps with the committed ones")
            self.notes.append(f"slack {self.args.mode} {corner} {kind}: committed {signoff:.2f} ps, standalone {standalone:.2f} ps, "
                              f"difference {standalone - signoff:+.2f} ps (limit {limit:.0f})")

    def check_endpoints(self, corner, signoff, standalone):
        """The plain session must time exactly as many endpoints as the committed constraints do."""
        for kind in ("setup", "hold"):
            if kind not in signoff or kind not in standalone:
                self.miss(f"endpoints {self.args.mode} {corner}: no {kind} count in both files")
                continue
            difference = standalone[kind] - signoff[kind]
            if difference:
                self.miss(f"endpoints {self.args.mode} {corner}: {kind} times {standalone[kind]} endpoints with the standalone "
                          f"constraints and {signoff[kind]} with the committed ones "
                          f"({abs(difference)} {'fewer' if difference < 0 else 'more'})")
            self.notes.append(f"endpoints {self.args.mode} {corner} {kind}: committed {signoff[kind]}, "
                              f"standalone {standalone[kind]}")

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
        models = dict(libraries)
        for entry in self.args.flat:
            corner, _, path = entry.partition("=")
            if corner not in models or not path:
                raise ValueError(f"--flat takes CORNER=FILE for a corner of --lib, not {entry}")
            self.check_arcs(corner, models[corner], path)
        for entry in self.args.slack:
            corner, _, paths = entry.partition("=")
            files = paths.split(",")
            if len(files) != 2:
                raise ValueError(f"--slack takes CORNER=COMMITTED,STANDALONE, not {entry}")
            self.check_slack(corner, *files)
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
    parser.add_argument("--mode", default="func", help="mode of the models, for the messages")
    parser.add_argument("--flat", nargs="+", default=[], help="CORNER=FILE, the flat port timing of the model's session")
    parser.add_argument("--exempt", nargs="*", default=[], help="ports whose arcs are not compared")
    parser.add_argument("--pessimistic", nargs="*", default=[],
                        help="MODE:KIND:PORT:PS, an arc the model may exceed its flat time by up to PS, and never fall below")
    parser.add_argument("--slack", nargs="+", default=[],
                        help="CORNER=COMMITTED,STANDALONE, slack files of the committed and the standalone constraints")
    parser.add_argument("--example", default="", help="output whose clock-to-output is printed")
    parser.add_argument("--keepout-free", action="store_true",
                        help="the keep-out holds no shape of the block on any layer, supply straps included")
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
