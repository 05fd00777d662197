#!/usr/bin/env python3
"""Supply grid shapes over each channel of the SRAM band, and the drop there, from a placed or routed DEF."""
import argparse
import csv
import glob
import heapq
import os
import re
import sys
import tomllib


class InputError(Exception):
    pass


LAYERS = [f"M{index}" for index in range(1, 10)]


def read_blocks(lef_dir):
    """Sizes of the LEF's CLASS BLOCK macros (the SRAMs)."""
    sizes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size and re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise InputError(f"no CLASS BLOCK macro in the LEF files of {lef_dir}")
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise InputError(f"no {name} section")
    return match.group(1)


def read_def(path, blocks):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise InputError("no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise InputError("no ROW statements")
    # Rows of one site each way (DO n BY 1): the core ends a row pitch above the last row.
    starts = sorted({int(y) for _x, y, *_rest in rows})
    pitch = min((b - a for a, b in zip(starts, starts[1:])), default=0)
    if not pitch:
        raise InputError("fewer than two row heights in the DEF")
    core = (min(int(x) for x, *_rest in rows), starts[0],
            max(int(x) + int(nx) * int(sx) for x, _y, nx, _ny, sx, _sy in rows), starts[-1] + pitch)
    srams = []
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, section(text, "COMPONENTS"), re.M):
        if master in blocks:
            width, height = (int(round(v * units)) for v in blocks[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            srams.append((name, master, int(x), int(y), int(x) + width, int(y) + height))
    if not srams:
        raise InputError("no SRAM (LEF CLASS BLOCK) component in the DEF")
    keepout = None
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        found = re.search(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          blockages.group(1))
        if found:
            keepout = tuple(int(v) for v in found.groups())
    via_layers = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", section(text, "VIAS"), re.M):
        metals = sorted({int(m) for m in re.findall(r"\bM(\d)\b", body)})
        if len(metals) != 2 or metals[1] != metals[0] + 1:
            raise InputError(f"via {name} does not join two adjacent metals")
        via_layers[name] = metals[0]
    nets = {}
    special = section(text, "SPECIALNETS")
    for chunk in re.split(r"^\s*-\s+", special, flags=re.M)[1:]:
        net = chunk.split()[0]
        wires, vias = [], []
        for layer, width, kind, body in re.findall(
                r"(?:ROUTED|NEW)\s+M(\d)\s+(\d+)\s*\+\s*SHAPE\s+(\w+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+(?:(?!NEW\b)[A-Za-z]\w*)?)",
                chunk):
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", body)
            tail = body.rsplit(")", 1)[1].strip()
            x, y = int(points[0][0]), int(points[0][1])
            if tail:
                if tail not in via_layers:
                    raise InputError(f"net {net}: via {tail} is not in the VIAS section")
                vias.append((via_layers[tail], x, y, tail, kind))
            elif len(points) == 2:
                x2 = x if points[1][0] == "*" else int(points[1][0])
                y2 = y if points[1][1] == "*" else int(points[1][1])
                wires.append((int(layer), int(width), kind, min(x, x2), min(y, y2), max(x, x2), max(y, y2)))
        nets[net] = (wires, vias)
    return units, tuple(core), srams, keepout, nets


def regions_of(core, srams, keepout, units):
    """Channels, pockets over short SRAM stacks, the east strip and the south region."""
    gap = 2 * units
    bottom = min(s[3] for s in srams)
    top = core[3]
    columns = []
    for left, right in sorted({(s[2], s[4]) for s in srams}):
        if columns and left < columns[-1][1] + 5:
            columns[-1] = (columns[-1][0], max(columns[-1][1], right))
        else:
            columns.append((left, right))
    regions = []
    names = iter("VABCDEFGHIJ")
    for (_l1, right), (left, _r2) in zip(columns, columns[1:]):
        if left - right > gap:
            regions.append((f"channel {next(names)}", right, bottom, left, top))
    # Pockets: the part of an SRAM stack's height (one x span) that its SRAMs leave free.
    for left, right in sorted({(s[2], s[4]) for s in srams}):
        spans = sorted((s[3], s[5]) for s in srams if s[2] >= left and s[4] <= right)
        covered = bottom
        holes = []
        for y1, y2 in spans + [(top, top)]:
            if y1 - covered > gap:
                holes.append((covered, y1))
            covered = max(covered, y2)
        for y1, y2 in holes:
            owners = [s[0] for s in srams if s[2] >= left and s[4] <= right and s[5] <= y1 + 5]
            label = owners[0].split(".")[-2] if owners and "." in owners[0] else (owners[0] if owners else "column")
            regions.append((f"over {label}", left, y1, right, y2))
    if columns[0][0] - core[0] > gap:
        regions.append(("west strip", core[0], bottom, columns[0][0], top))
    if core[2] - columns[-1][1] > gap:
        east_top = top
        if keepout and keepout[0] < core[2] and keepout[2] >= core[2] and keepout[1] < top:
            east_top = keepout[1]
        regions.append(("east strip", columns[-1][1], bottom, core[2], east_top))
    regions.append(("south", core[0], core[1], core[2], bottom))
    return regions


def overlap(a1, a2, b1, b2):
    return max(0, min(a2, b2) - max(a1, b1))


class Grid:
    """One rail's wires and vias as a graph, with lengths in DEF units along the wires."""

    def __init__(self, wires, vias):
        self.keys = {}
        self.adjacent = []
        self.layer = []
        by_x = {}
        by_y = {}

        def node(layer, x, y):
            key = (layer, x, y)
            if key not in self.keys:
                self.keys[key] = len(self.adjacent)
                self.adjacent.append([])
                self.layer.append(layer)
                by_x.setdefault((layer, x), []).append((y, self.keys[key]))
                by_y.setdefault((layer, y), []).append((x, self.keys[key]))
            return self.keys[key]

        self.node = node
        for layer, x, y, _name, _kind in vias:
            self.link(node(layer, x, y), node(layer + 1, x, y), 0)
        for layer, _w, _k, x1, y1, x2, y2 in wires:
            node(layer, x1, y1)
            node(layer, x2, y2)
        self.by_x, self.by_y = by_x, by_y
        self.wires = wires

    def link(self, a, b, length):
        self.adjacent[a].append((b, length))
        self.adjacent[b].append((a, length))

    def build(self, extra):
        """Join the points on each wire in order; extra points (layer, x, y) are added first."""
        for layer, x, y in extra:
            self.node(layer, x, y)
        for layer, width, _k, x1, y1, x2, y2 in self.wires:
            half = width // 2
            if x1 == x2:
                points = [(y, n) for y, n in self.by_x.get((layer, x1), []) if y1 - half <= y <= y2 + half]
            else:
                points = [(x, n) for x, n in self.by_y.get((layer, y1), []) if x1 - half <= x <= x2 + half]
            points.sort()
            for (p1, n1), (p2, n2) in zip(points, points[1:]):
                if n1 != n2:
                    self.link(n1, n2, p2 - p1)

    def distances(self, sources):
        best = [None] * len(self.adjacent)
        before = [None] * len(self.adjacent)
        heap = [(0, n) for n in sources]
        for _d, n in heap:
            best[n] = 0
        heapq.heapify(heap)
        while heap:
            d, n = heapq.heappop(heap)
            if d > best[n]:
                continue
            for m, length in self.adjacent[n]:
                if best[m] is None or d + length < best[m]:
                    best[m] = d + length
                    before[m] = n
                    heapq.heappush(heap, (d + length, m))
        return best, before

    def split(self, before, n):
        """Length of the path to node n on M1-M2, M3-M7 and M8-M9."""
        parts = [0, 0, 0]
        keys = {v: k for k, v in self.keys.items()} if not hasattr(self, "names") else self.names
        self.names = keys
        while before[n] is not None:
            m = before[n]
            (l1, x1, y1), (l2, x2, y2) = keys[n], keys[m]
            if l1 == l2:
                parts[0 if l1 <= 2 else 1 if l1 <= 7 else 2] += abs(x1 - x2) + abs(y1 - y2)
            n = m
        return parts


def read_sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    try:
        sources = data["power"]["sources"]
    except KeyError:
        raise InputError(f"{path}: no [power] sources") from None
    if not sources:
        raise InputError(f"{path}: no sources")
    return sources


def read_voltages(ir_dir, rail, supply):
    path = os.path.join(ir_dir, f"{rail}.voltage.csv")
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            points.append((drop, float(row["X location"]), float(row["Y location"]), row["Instance"]))
    if not points:
        raise InputError(f"{path}: no voltages")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--power-toml", required=True, help="sign-off power file with the bump-fed M9 points")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--ir-dir", help="sign-off ir folder with <rail>.voltage.csv (optional)")
    parser.add_argument("--supply", type=float, default=0.7, help="VDD in volts, for the drop (default 0.7)")
    args = parser.parse_args()
    try:
        blocks = read_blocks(args.lef_dir)
        units, core, srams, keepout, nets = read_def(args.def_file, blocks)
        sources = read_sources(args.power_toml)
        rails = [net for net in ("VDD", "VSS") if net in nets]
        if len(rails) != 2:
            raise InputError(f"SPECIALNETS hold {sorted(nets) or 'no net'}, not VDD and VSS")
        for rail in rails:
            if not nets[rail][0]:
                raise InputError(f"net {rail} has no wire in SPECIALNETS")
            if not sources.get(rail):
                raise InputError(f"{args.power_toml}: no sources for {rail}")
        voltages = {}
        if args.ir_dir:
            for rail in rails:
                voltages[rail] = read_voltages(args.ir_dir, rail, args.supply)
    except (OSError, ValueError, KeyError, InputError, tomllib.TOMLDecodeError) as error:
        print(f"grid_channels: {error}", file=sys.stderr)
        return 2

    um = lambda v: v / units
    regions = regions_of(core, srams, keepout, units)
    print(f"grid_channels: {args.def_file}, core x {um(core[0]):.3f}..{um(core[2]):.3f} "
          f"y {um(core[1]):.3f}..{um(core[3]):.3f} um, {len(srams)} SRAMs, band from y {um(min(s[3] for s in srams)):.3f}")

    # Shortest paths from each rail's bump-fed points.
    reach = {}
    for rail in rails:
        wires, vias = nets[rail]
        grid = Grid(wires, vias)
        points = []
        for layer, x, y in sources[rail]:
            points.append((int(str(layer).lstrip("M")), int(round(x * units)), int(round(y * units))))
        grid.build(points)
        start = [grid.keys[p] for p in points]
        best, before = grid.distances(start)
        lost = sum(1 for (layer, _x, _y), n in grid.keys.items() if best[n] is None)
        reach[rail] = (grid, best, before, lost)

    def inside(x, y, box):
        return box[1] <= x <= box[3] and box[2] <= y <= box[4]

    for box in regions:
        name, x0, y0, x1, y1 = box
        width, height = x1 - x0, y1 - y0
        print()
        print(f"{name}: x {um(x0):.3f}..{um(x1):.3f} ({um(width):.3f} um), y {um(y0):.3f}..{um(y1):.3f} "
              f"({um(height):.3f} um)")
        print(f"  {'layer':<6}{'rail':<5}{'straps':>7}{'cover':>7}  {'vias up':>8}  where "
              "(cover: mean share of the region's height or width under one strap or followpin)")
        for layer in range(1, 10):
            for rail in rails:
                wires, vias = nets[rail]
                up = sum(1 for v in vias if v[0] == layer and inside(v[1], v[2], box))
                if layer <= 2:
                    if layer == 1:
                        # A via array runs along each segment; count the segments that carry one.
                        arrays = {}
                        for v in vias:
                            if v[0] == 1:
                                arrays.setdefault(v[2], []).append(v[1])
                    pins = [w for w in wires if w[0] == layer and w[2] == "FOLLOWPIN"
                            and y0 <= w[4] <= y1 and overlap(w[3], w[5], x0, x1) > 0]
                    if layer == 1:
                        up = sum(1 for w in pins if any(w[3] <= x <= w[5] for x in arrays.get(w[4], [])))
                    rows = len({w[4] for w in pins})
                    length = sum(overlap(w[3], w[5], x0, x1) for w in pins)
                    cover = length / (rows * width) if rows else 0.0
                    spans = sorted({(max(w[3], x0), min(w[5], x1)) for w in pins})
                    shown = ", ".join(f"{um(a):.3f}..{um(b):.3f}" for a, b in spans[:3]) + (" ..." if len(spans) > 3 else "")
                    where = f"followpins of {rows} rows, {len(pins)} segments at x {shown}" if pins else "no followpin"
                    print(f"  M{layer:<5}{rail:<5}{len(pins):>7}{cover:>7.0%}  {up:>8}  {where}")
                    continue
                straps = [w for w in wires if w[0] == layer and w[2] == "STRIPE"]
                vertical = [w for w in straps if w[3] == w[5] and x0 <= w[3] <= x1 and overlap(w[4], w[6], y0, y1) > 0]
                horizontal = [w for w in straps if w[4] == w[6] and w[3] != w[5] and y0 <= w[4] <= y1
                              and overlap(w[3], w[5], x0, x1) > 0]
                if vertical:
                    cover = sum(overlap(w[4], w[6], y0, y1) for w in vertical) / (height * len(vertical))
                    xs = sorted({w[3] for w in vertical})
                    shown = ", ".join(f"{um(x):.3f}" for x in xs[:6]) + (f" ... ({len(xs)} x)" if len(xs) > 6 else "")
                    where = f"vertical at x {shown}"
                    count = len(vertical)
                elif horizontal:
                    cover = sum(overlap(w[3], w[5], x0, x1) for w in horizontal) / (width * len(horizontal))
                    full = sum(1 for w in horizontal if w[3] <= x0 and w[5] >= x1)
                    where = f"horizontal, {full} cross the region's width"
                    count = len(horizontal)
                else:
                    cover, count = 0.0, 0
                    stubs = sum(1 for w in wires if w[0] == layer and inside(w[3], w[4], box))
                    where = "no strap" + (f" ({stubs} via landing shapes)" if stubs else "")
                print(f"  M{layer:<5}{rail:<5}{count:>7}{cover:>7.0%}  {up:>8}  {where}")
        for rail in rails:
            wires, vias = nets[rail]
            grid, best, before, _lost = reach[rail]
            stacks = sorted({v[1] for v in vias if v[0] == 2 and inside(v[1], v[2], box)})
            shown = ", ".join(f"{um(x):.3f}" for x in stacks[:6]) + (f" ... ({len(stacks)} x)" if len(stacks) > 6 else "")
            print(f"  {rail}: rows join M2 to the straps above at x {shown or 'nowhere'}")
            # Longest run along a followpin from a row point to a stack, and along M5 from a stack
            # to the nearest M5-M6 via: the thin parts of the path upwards.
            stack_at = {}
            for v in vias:
                if v[0] == 2:
                    stack_at.setdefault(v[2], []).append(v[1])
            run, run_at, floating = 0, None, 0
            for w in wires:
                if w[0] != 2 or w[2] != "FOLLOWPIN" or not (y0 <= w[4] <= y1) or overlap(w[3], w[5], x0, x1) <= 0:
                    continue
                a, b = max(w[3], x0), min(w[5], x1)
                xs = sorted(x for x in stack_at.get(w[4], []) if w[3] <= x <= w[5])
                if not xs:
                    floating += 1
                    continue
                gaps = [(xs[0] - a, a), (b - xs[-1], b)] + [((q - p) / 2, (p + q) / 2) for p, q in zip(xs, xs[1:])
                                                          if a <= (p + q) / 2 <= b]
                length, x = max(gaps)
                if length > run:
                    run, run_at = length, (x, w[4])
            via56 = {}
            for v in vias:
                if v[0] == 5:
                    via56.setdefault(v[1], []).append(v[2])
            m5, m5_at = 0, None
            for v in vias:
                if v[0] == 4 and inside(v[1], v[2], box) and v[1] in via56:
                    length = min(abs(v[2] - y) for y in via56[v[1]])
                    if length > m5:
                        m5, m5_at = length, (v[1], v[2])
            text = f"  {rail}: longest followpin run to a stack {um(run):.2f} um"
            if run_at:
                text += f" at ({um(run_at[0]):.3f}, {um(run_at[1]):.3f})"
            if floating:
                text += f", {floating} followpins without a stack"
            if m5_at:
                text += f"; longest M5 run from a stack to an M5-M6 via {um(m5):.2f} um at ({um(m5_at[0]):.3f}, {um(m5_at[1]):.3f})"
            print(text)
            row_nodes = [n for (layer, x, y), n in grid.keys.items() if layer == 2 and inside(x, y, box)]
            found = [(best[n], n) for n in row_nodes if best[n] is not None]
            if not found:
                print(f"  {rail}: no row point reaches a bump-fed point")
                continue
            unreached = len(row_nodes) - len(found)
            low, high = min(found), max(found)
            parts = grid.split(before, high[1])
            (_l, hx, hy) = grid.names[high[1]]
            print(f"  {rail}: grid length from the rows to a bump-fed M9 point: best {um(low[0]):.1f} um, "
                  f"worst {um(high[0]):.1f} um at ({um(hx):.3f}, {um(hy):.3f}): followpins {um(parts[0]):.1f}, "
                  f"M3-M7 {um(parts[1]):.1f}, M8-M9 {um(parts[2]):.1f} um"
                  + (f"; {unreached} row points unreached" if unreached else ""))
        for rail in voltages:
            here = [p for p in voltages[rail] if x0 <= p[1] * units <= x1 and y0 <= p[2] * units <= y1]
            if here:
                worst = max(here)
                mean = sum(p[0] for p in here) / len(here)
                print(f"  {rail}: static drop worst {worst[0] * 1000:.2f} mV at ({worst[1]:.3f}, {worst[2]:.3f}) "
                      f"{worst[3]}, mean {mean * 1000:.2f} mV over {len(here)} terminals")

    if voltages:
        print()
        for rail in voltages:
            worst = max(voltages[rail])
            where = [b[0] for b in regions if inside(worst[1] * units, worst[2] * units, b)]
            print(f"{rail} worst point: {worst[0] * 1000:.2f} mV ({worst[0] / args.supply:.2%}) at ({worst[1]:.3f}, "
                  f"{worst[2]:.3f}) {worst[3]}, in {', '.join(where) or 'no region (beside an SRAM)'}")
    for rail in rails:
        if reach[rail][3]:
            print(f"{rail}: {reach[rail][3]} grid points reach no bump-fed point along the DEF's shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
