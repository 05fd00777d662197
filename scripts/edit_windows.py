#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb
import numpy

WINDOW_UM = 10.0
MARGIN_UM = 0.1
PATH = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\+ SHIELD \S+\s|\bNEW\s")


class Unreadable(Exception):
    pass


def fail(message):
    print(f"edit_windows: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def lef_vias(path):
    """Layers of each via of the technology LEF, bottom first."""
    vias, name = {}, None
    for line in read(path):
        words = line.split()
        if words[:1] == ["VIA"] and len(words) >= 2:
            name, vias[words[1]] = words[1], []
        elif name and words[:1] == ["LAYER"] and len(words) >= 2:
            vias[name].append(words[1])
        elif name and words[:2] == ["END", name]:
            name = None
    if not vias:
        fail(f"{path} defines no via")
    return vias


class Design:
    def __init__(self, path, vias):
        self.path, self.vias = path, dict(vias)
        self.lines = read(path)
        self.units = self.die = None
        self.shapes = defaultdict(set)  # net: {(layer, what, x1, y1, x2, y2)}
        self.statement_line = 0
        try:
            self.parse()
        except Unreadable as error:
            fail(f"{path} line {self.statement_line}: {error}")

    def sections(self):
        found, name, start, body = [], None, 0, []
        for number, line in enumerate(self.lines, 1):
            words = line.split()
            if name is None and len(words) == 3 and words[0] in ("VIAS", "NETS", "SPECIALNETS", "FILLS") and words[2] == ";":
                name, start, body = words[0], number, []
            elif name is not None and words == ["END", name]:
                found.append((name, start, body))
                name = None
            elif name is not None:
                body.append((number, line))
        if name is not None:
            self.statement_line = start
            raise Unreadable(f"the {name} section is not closed")
        return found

    def statements(self, body):
        text, first = [], None
        for number, line in body:
            first = first or number
            text.append(line)
            if line.rstrip().endswith(";"):
                yield first, " ".join(text)
                text, first = [], None
        if text:
            self.statement_line = first
            raise Unreadable("a statement is not closed")

    def parse(self):
        for line in self.lines:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line):
                self.units = int(match[1])
            elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line):
                self.die = tuple(map(int, match.groups()))
        self.statement_line = 1
        if not self.units or not self.die:
            raise Unreadable("no UNITS or rectangular DIEAREA")
        sections = self.sections()
        if not any(name == "NETS" for name, _, _ in sections):
            raise Unreadable("no NETS section")
        for name, _, body in sections:
            for number, text in self.statements(body):
                self.statement_line = number
                if name == "VIAS":
                    layers = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                    self.vias[text.split()[1]] = list(layers[0]) if layers else list(dict.fromkeys(re.findall(r"\+ RECT (\S+)", text)))
                elif name == "FILLS":
                    for layer, boxes in re.findall(r"- LAYER (\S+)(.*)", text):
                        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", boxes):
                            self.shapes["fill"].add((layer, "fill", *map(int, box)))
                else:
                    self.net(text)

    def net(self, text):
        head, *paths = PATH.split(text.rstrip(" ;"))
        words = head.split()
        if words[:1] != ["-"] or len(words) < 2:
            raise Unreadable(f"cannot read {head[:60]}")
        net = words[1]
        for path in paths:
            self.path_shapes(net, path)

    def path_shapes(self, net, path):
        tokens = re.findall(r"\([^)]*\)|\S+", path)
        layer, width, point, at = tokens[0], "", None, 1
        if at < len(tokens) and re.fullmatch(r"\d+", tokens[at]):
            width, at = tokens[at], at + 1
        while at < len(tokens):
            token = tokens[at]
            at += 1
            if token in ("+", "TAPER"):
                continue
            if token in ("SHAPE", "MASK", "TAPERRULE", "STYLE"):
                at += 1
            elif token == "RECT":
                offsets = tokens[at].strip("()").split()
                at += 1
                if point is None or len(offsets) != 4:
                    raise Unreadable(f"cannot read a patch of {net}")
                x, y = point
                x1, y1, x2, y2 = map(int, offsets)
                self.shapes[net].add((layer, "patch", x + x1, y + y1, x + x2, y + y2))
            elif token == "VIRTUAL":
                point = self.coordinates(tokens[at], point, net)
                at += 1
            elif token.startswith("("):
                last, point = point, self.coordinates(token, point, net)
                if last is not None:
                    self.shapes[net].add((layer, f"wire {width}".strip(), *min(last, point), *max(last, point)))
            elif token in self.vias:
                if point is None:
                    raise Unreadable(f"via {token} of {net} has no place")
                repeat = ""
                if tokens[at:at + 1] == ["DO"]:
                    repeat, at = " ".join(tokens[at:at + 7]), at + 7
                levels = self.vias[token]
                for level in levels:
                    self.shapes[net].add((level, f"via {token} {repeat}".strip(), *point, *point))
                layer = levels[-1] if layer == levels[0] else levels[0]
            else:
                raise Unreadable(f"cannot read the wiring of {net} at {token}")

    @staticmethod
    def coordinates(token, point, net):
        numbers = token.strip("()").split()
        if len(numbers) not in (2, 3):
            raise Unreadable(f"cannot read the point {token} of {net}")
        return tuple((point[at] if point else None) if number == "*" else int(number) for at, number in enumerate(numbers[:2]))


def changes(start, final):
    """(net, shape) pairs on one side only."""
    found = []
    for net in sorted(start.shapes.keys() | final.shapes.keys()):
        before, after = start.shapes.get(net, set()), final.shapes.get(net, set())
        found += [(net, shape, "gone") for shape in sorted(before - after)]
        found += [(net, shape, "new") for shape in sorted(after - before)]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--judged", nargs="*", default=[], help="sign-off run folders whose DRC windows count")
    args = parser.parse_args()

    vias = lef_vias(args.lef)
    start, final = Design(args.start, vias), Design(args.final, vias)
    if start.die != final.die or start.units != final.units:
        fail("the two DEFs have different dies or units")
    found = changes(start, final)
    if not found:
        fail("the two DEFs have the same wiring")

    units = final.units
    left, bottom, right, top = (value / units for value in final.die)
    columns, lines = math.ceil((right - left) / WINDOW_UM), math.ceil((top - bottom) / WINDOW_UM)
    width, height = (right - left) / columns, (top - bottom) / lines
    windows = defaultdict(list)
    # A shape counts in every window within 0.1 um of its centre line, for wire ends and via pads.
    for net, (layer, what, x1, y1, x2, y2), side in found:
        first = (int((x1 / units - MARGIN_UM - left) // width), int((y1 / units - MARGIN_UM - bottom) // height))
        last = (int((x2 / units + MARGIN_UM - left) // width), int((y2 / units + MARGIN_UM - bottom) // height))
        for column in range(max(first[0], 0), min(last[0], columns - 1) + 1):
            for line in range(max(first[1], 0), min(last[1], lines - 1) + 1):
                windows[column, line].append((net, layer, side))

    layers = sorted({layer for _, (layer, *_), _ in found})
    nets = sorted({net for net, _, _ in found})
    print(f"changed shapes: {len(found)} ({sum(side == 'new' for *_, side in found)} new, "
          f"{sum(side == 'gone' for *_, side in found)} gone)")
    print(f"changed nets: {len(nets)} ({', '.join(nets)})")
    print(f"changed layers: {' '.join(layers)}")
    print(f"windows: {columns} x {lines} of {width:.3f} x {height:.3f} um, {len(windows)} hold a change")

    grid = (left, bottom, width, height, columns, lines)
    judged = {run: judged_windows(run, grid) for run in args.judged}
    for run, (squares, _) in judged.items():
        print(f"{run}: {len(squares)} windows judged")
    missed = 0
    print("window  box_um                           shapes  nets  judged")
    for (column, line), hits in sorted(windows.items()):
        box = (left + column * width, bottom + line * height, left + (column + 1) * width, bottom + (line + 1) * height)
        verdicts = []
        for run, (squares, markers) in judged.items():
            if (column, line) in squares:
                near = [judged for _, (x1, y1, x2, y2), judged in markers
                        if x1 <= box[2] and x2 >= box[0] and y1 <= box[3] and y2 >= box[1]]
                verdicts.append(f"{run} ({sum(near)} markers)" if any(near) else f"{run} (clean, {len(near)} stock markers)")
        missed += not any("(clean" in verdict for verdict in verdicts)
        print(f"{column:2d},{line:<2d}   {' '.join(f'{value:7.3f}' for value in box)}  {len(hits):6d}  "
              f"{len({net for net, _, _ in hits}):4d}  {', '.join(verdicts) or 'not judged'}")
    if args.judged and missed:
        print(f"edit_windows: {missed} of {len(windows)} edited windows were judged clean by none of these runs")
        sys.exit(1)


def judged_windows(run, grid):
    """The grid's windows that a sign-off run's DRC judged, and its markers.

    The run keeps each judged window as drc/windowN.gds, cut with every shape that touches the
    window and a margin under a micron, and the shapes of the nearest tap cell. Of the windows
    around the middle of the file's shapes, the judged one is the one that nearly every shape
    touches once grown by a micron.
    """
    left, bottom, width, height, columns, lines = grid
    folder = Path(run) / "drc"
    files = sorted(folder.glob("window*.gds"))
    if not files:
        fail(f"{folder} holds no DRC window")
    try:
        violations = (folder / "violations.txt").read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {folder / 'violations.txt'}: {error.strerror}")
    # Markers of rules that stock blocks break too are listed but not judged. The run's report
    # names each judged rule that has markers as a failed item rule/NAME.
    try:
        check = json.loads((Path(run) / "report.json").read_text())["checks"]["drc"]
        judged_rules = {item["name"][5:] for item in check["items"] if item["name"].startswith("rule/")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the DRC result of {run}: {error}")
    markers = []
    for number, line in enumerate(violations, 1):
        words = line.split()
        try:
            markers.append((words[0], tuple(map(float, words[1:5])), words[0] in judged_rules))
        except (IndexError, ValueError):
            fail(f"{folder / 'violations.txt'} line {number}: cannot read {line[:60]}")
    squares = set()
    for path in files:
        log = path.with_suffix(".log")
        if not log.exists() or "DECK FINISHED" not in log.read_text():
            fail(f"the deck did not finish on {path}")
        layout = kdb.Layout()
        layout.read(str(path))
        boxes = [(box.left, box.bottom, box.right, box.top) for cell in layout.top_cells()
                 for index in layout.layer_indexes() for box in (shape.dbbox() for shape in cell.shapes(index).each())]
        if not boxes:
            fail(f"{path} holds no shape")
        boxes = numpy.array(boxes)
        x, y = numpy.median((boxes[:, 0] + boxes[:, 2]) / 2), numpy.median((boxes[:, 1] + boxes[:, 3]) / 2)
        column, line = int((x - left) // width), int((y - bottom) // height)
        misses = {}
        for near_column in range(max(column - 1, 0), min(column + 1, columns - 1) + 1):
            for near_line in range(max(line - 1, 0), min(line + 1, lines - 1) + 1):
                x1, y1 = left + near_column * width - 1, bottom + near_line * height - 1
                x2, y2 = x1 + width + 2, y1 + height + 2
                touching = (boxes[:, 0] <= x2) & (boxes[:, 2] >= x1) & (boxes[:, 1] <= y2) & (boxes[:, 3] >= y1)
                misses[near_column, near_line] = len(boxes) - int(touching.sum())
        best = sorted(misses, key=misses.get)
        if misses[best[0]] > len(boxes) / 100 or (len(best) > 1 and misses[best[1]] <= 2 * misses[best[0]] + 10):
            fail(f"cannot tell which window {path} holds ({misses[best[0]]} of {len(boxes)} shapes outside the best)")
        squares.add(best[0])
    if len(squares) != len(files):
        fail(f"{folder}: two window files hold one window")
    return squares, markers


if __name__ == "__main__":
    main()
