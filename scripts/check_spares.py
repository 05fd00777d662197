#!/usr/bin/env python3
"""Spare groups of a placed, repaired or routed DEF against the list that the spare stage wrote.

Every group must be present with its cells, each on the place that the spare stage gave it, with
its inputs on the group's ties and its outputs open. Every column of the SRAM band (the channels
and the strip) must hold its line of groups, no spare may stand in the keep-out or an SRAM halo,
and every placed logic cell must have a full group within the distance. Prints one MISS line for
each failure and exits 1 on any, 2 on an input it cannot read.
"""
import argparse
import math
import re
import sys

# GROUP
# Role, cell and the tie of its inputs, as the specification's section Release 3.1 gives them.
GROUP = [
    ("tiehi", "TIEHIx1", "tie_high"), ("tielo", "TIELOx1", "tie_low"),
    ("inv_0", "INVx1", "tie_low"), ("inv_1", "INVx1", "tie_low"), ("buf", "BUFx2", "tie_low"),
    ("nand2_0", "NAND2x1", "tie_low"), ("nand2_1", "NAND2x1", "tie_low"),
    ("nor2_0", "NOR2x1", "tie_high"), ("nor2_1", "NOR2x1", "tie_high"),
    ("nand3", "NAND3x1", "tie_low"), ("nor3", "NOR3x1", "tie_high"),
    ("aoi22", "AOI22x1", "tie_low"), ("oai22", "OAI22x1", "tie_high"),
    ("xnor2", "XNOR2x2", "tie_low"), ("flop", "SDFHx1", "tie_low"),
]
VT = "_ASAP7_75t_L"
OUTPUTS = {"H", "L", "Y", "QN"}
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram)")


class Unreadable(Exception):
    pass


def read_sizes(lef_files):
    sizes, pins = {}, {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins[name] = {pin: direction for pin, direction in
                          re.findall(r"^\s*PIN\s+(\S+).*?DIRECTION\s+(\w+)", body, re.S | re.M)}
    return sizes, pins


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not components or not nets:
        raise Unreadable(f"{path}: no UNITS, COMPONENTS or NETS section")
    dbu = float(units.group(1))
    cells = {}
    for entry in components.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            raise Unreadable(f"{path}: unread component '{entry[:60]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        cells[name] = (master, (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4),
                                place.group(1)) if place else None)
    pin_net = {}
    for entry in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
        head = entry.split("+", 1)[0].split(";", 1)[0]
        name = head.split(None, 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pin_net[(inst, pin)] = name
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for box in re.findall(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blockages.append(tuple(int(value) / dbu for value in box))
    return cells, pin_net, blockages


def read_list(path):
    spares = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["instance", "cell", "x", "y", "orient", "group", "region", "point_x", "point_y"]:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 9:
                raise Unreadable(f"{path}: line {number} has {len(fields)} fields")
            instance, cell, x, y, orient, group, region, point_x, point_y = fields
            spares[instance] = (cell, float(x), float(y), orient, group, region, float(point_x), float(point_y))
    if not spares:
        raise Unreadable(f"{path}: no spares listed")
    return spares


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def box_distance(x, y, box):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list", required=True, help="the spare stage's list of cells")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", type=float, nargs=2, required=True, metavar=("X", "Y"))
    parser.add_argument("--distance", type=float, required=True, help="largest distance from a logic cell to a group, um")
    parser.add_argument("--pitch", type=float, required=True, help="largest pitch of a band column's line, um")
    parser.add_argument("--tolerance", type=float, required=True, help="largest offset of a group from its point, um")
    parser.add_argument("--core", type=float, nargs=4, required=True, metavar=("LLX", "LLY", "URX", "URY"))
    parser.add_argument("--write-list", help="write the spare list of the hand-off here")
    args = parser.parse_args()

    try:
        sizes, pins = read_sizes(args.lef)
        cells, pin_net, blockages = read_def(args.def_file)
        listed = read_list(args.list)
    except (OSError, Unreadable) as error:
        print(f"check_spares: {error}", file=sys.stderr)
        return 2

    net_pins = {}
    for key, net in pin_net.items():
        net_pins.setdefault(net, []).append(key)
    misses = []
    full_groups = {}
    groups = {}
    for instance, entry in listed.items():
        groups.setdefault(entry[4], []).append(instance)

    # GROUPS
    for group, members in sorted(groups.items()):
        good = True
        region, point_x, point_y = listed[members[0]][5:8]
        boxes = []
        for role, cell, tie in GROUP:
            instance = f"spare_{group}_{role}"
            master = cell + VT
            if instance not in listed:
                misses.append(f"spare_{group}: the list holds no {role}")
                good = False
                continue
            if instance not in cells:
                misses.append(f"spare_{group}: no cell {instance}")
                good = False
                continue
            found, place = cells[instance]
            if found != master:
                misses.append(f"spare_{group}: {instance} is {found}, not {master}")
                good = False
            x, y, orient = listed[instance][1:4]
            if place is None or abs(place[0] - x) > 1e-3 or abs(place[1] - y) > 1e-3 or place[2] != orient \
                    or place[3] != "FIXED":
                misses.append(f"spare_{group}: {instance} is at {place}, not fixed at ({x:.3f}, {y:.3f}) {orient}")
                good = False
                continue
            width, height = sizes[found]
            boxes.append((place[0], place[1], place[0] + width, place[1] + height))
            for pin, direction in pins[found].items():
                net = pin_net.get((instance, pin))
                if direction == "OUTPUT" and role.startswith("tie"):
                    if net != f"spare_{group}_{tie}":
                        misses.append(f"spare_{group}: {instance} drives {net}, not spare_{group}_{tie}")
                        good = False
                elif direction == "OUTPUT" and net is not None:
                    misses.append(f"spare_{group}: output {pin} of {instance} drives net {net}")
                    good = False
                elif direction == "INPUT":
                    expected = f"spare_{group}_{tie}"
                    if net != expected:
                        misses.append(f"spare_{group}: input {pin} of {instance} is on {net}, not {expected}")
                        good = False
        for tie in ("tie_high", "tie_low"):
            net = f"spare_{group}_{tie}"
            loads = net_pins.get(net, [])
            strangers = [f"{inst}/{pin}" for inst, pin in loads if not inst.startswith(f"spare_{group}_")]
            if strangers:
                misses.append(f"spare_{group}: tie net {net} reaches {' '.join(strangers[:3])}")
                good = False
        if not boxes:
            continue
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        offset = abs((box[0] + box[2]) / 2 - point_x) + abs((box[1] + box[3]) / 2 - point_y)
        if offset > args.tolerance:
            misses.append(f"spare_{group}: {offset:.2f} um from its point ({point_x:.3f}, {point_y:.3f})")
            good = False
        if good:
            full_groups[group] = (region, box)

    extra = sorted(name for name in cells if name.startswith("spare_") and name not in listed)
    if extra:
        misses.append(f"{len(extra)} spare cells are not in the list, {' '.join(extra[:3])}")

    # KEEP-OUT AND HALOS
    macros = []
    for name, (master, place) in cells.items():
        if master.startswith("fakeram") and place:
            width, height = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((place[0], place[1], place[0] + width, place[1] + height))
    if not macros:
        misses.append("no SRAM in the design")
    halos = [(b[0] - args.halo[0], b[1] - args.halo[1], b[2] + args.halo[0], b[3] + args.halo[1]) for b in macros]
    for instance in listed:
        if instance not in cells or cells[instance][1] is None:
            continue
        master, place = cells[instance]
        width, height = sizes[master]
        box = (place[0], place[1], place[0] + width, place[1] + height)
        if any(overlaps(box, halo) for halo in halos):
            misses.append(f"{instance} stands in an SRAM or its halo")
        if any(overlaps(box, blockage) for blockage in blockages):
            misses.append(f"{instance} stands in the keep-out")

    # BAND COLUMNS
    # The free x ranges of the band between the halos, west to east, each with its line of groups.
    band_bottom = min(b[1] for b in macros) if macros else args.core[3]
    covered = sorted((b[0], b[2]) for b in halos)
    columns = []
    left = args.core[0]
    for start, end in covered + [(args.core[2], args.core[2])]:
        if start > left:
            columns.append((left, start))
        left = max(left, end)
    counts = []
    for start, end in columns:
        top = args.core[3]
        for blockage in blockages:
            if blockage[0] < end and blockage[2] > start:
                top = min(top, blockage[1])
        expected = math.ceil((top - band_bottom) / args.pitch - 1e-9)
        inside = [group for group, (region, box) in full_groups.items()
                  if start <= (box[0] + box[2]) / 2 <= end and (box[1] + box[3]) / 2 >= band_bottom]
        counts.append(len(inside))
        if len(inside) < expected:
            misses.append(f"band column {start:.3f} to {end:.3f} um holds {len(inside)} full spare groups, "
                          f"{expected} expected")

    # DISTANCE
    worst, worst_cell, logic = 0.0, None, 0
    boxes = [box for region, box in full_groups.values()]
    far = 0
    for name, (master, place) in cells.items():
        if place is None or name.startswith("spare_") or NOT_LOGIC.match(master) or master not in sizes:
            continue
        logic += 1
        width, height = sizes[master]
        x, y = place[0] + width / 2, place[1] + height / 2
        nearest = min((box_distance(x, y, box) for box in boxes), default=math.inf)
        if nearest > worst:
            worst, worst_cell = nearest, name
        if nearest > args.distance:
            far += 1
    if far:
        misses.append(f"{far} logic cells have no full spare group within {args.distance} um, "
                      f"the farthest {worst_cell} at {worst:.1f} um")

    regions = {}
    for region, box in full_groups.values():
        regions[region] = regions.get(region, 0) + 1
    area = sum(sizes[cells[name][0]][0] * sizes[cells[name][0]][1] for name in listed if name in cells)
    print(f"spare groups: {len(full_groups)} full of {len(groups)} listed, "
          + ", ".join(f"{region} {count}" for region, count in regions.items()))
    print(f"spare cells: {sum(1 for name in listed if name in cells)} placed, {area:.1f} um2")
    print(f"band columns: {len(columns)}, groups {counts}")
    print(f"logic cells: {logic}, farthest from a full group {worst:.1f} um ({worst_cell})")
    for miss in misses[:40]:
        print(f"MISS {miss}")
    if len(misses) > 40:
        print(f"MISS and {len(misses) - 40} more")

    if args.write_list and not misses:
        with open(args.write_list, "w") as handle:
            handle.write("# Spare cells of the routed block, written by scripts/check_spares.py.\n")
            handle.write("instance,cell,x_um,y_um,orientation,group,tie_high_net,tie_low_net\n")
            for instance in sorted(listed):
                master, place = cells[instance]
                group = listed[instance][4]
                handle.write(f"{instance},{master},{place[0]:.3f},{place[1]:.3f},{place[2]},{group},"
                             f"spare_{group}_tie_high,spare_{group}_tie_low\n")

    print("SPARES FAIL" if misses else "SPARES PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
