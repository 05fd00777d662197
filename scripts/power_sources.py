#!/usr/bin/env python3
import argparse
import re
import sys

# BUMP ARRAY
# A checkerboard of 50 um pitch, the first site 25 um in from the die's southwest corner: VDD where
# the site indices add up to an even number, VSS where odd. Every site whose 16 um pad reaches over
# the die feeds the block, also where part of the pad hangs past the die edge, and its pad must land
# on an M9 strap of its own rail. The one pad over the keep-out is left out, since that bump feeds
# the monitor.
PITCH = 50.0
FIRST = 25.0
PAD = 16.0
LAYER = "M9"
# Three points along each strap under a pad, so that the feed spreads as the pad's does.
POINT_OFFSETS = (-PAD / 3, 0.0, PAD / 3)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    keepout = None
    for rect in re.findall(r"PLACEMENT\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                           blockages.group(1) if blockages else ""):
        keepout = [int(value) / units for value in rect]
    if keepout is None:
        raise ValueError(f"{path}: no placement blockage for the keep-out")

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        raise ValueError(f"{path}: no SPECIALNETS")
    straps = {}
    for net_text in re.split(r"\n\s*-\s+", special.group(1)):
        name = net_text.split()[0] if net_text.split() else ""
        if name not in ("VDD", "VSS"):
            continue
        pattern = (rf"(?:ROUTED|NEW)\s+{LAYER}\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s*"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
        for width, x1, y1, x2, y2 in re.findall(pattern, net_text):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            straps.setdefault(name, []).append(
                (int(x1) / units, int(width) / units, min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
    for name in ("VDD", "VSS"):
        if not straps.get(name):
            raise ValueError(f"{path}: no vertical {LAYER} straps on {name}")
    return die, keepout, straps


def pad_box(x, y):
    return (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def sites(die):
    found = []
    row = 0
    while die[1] + FIRST + row * PITCH - PAD / 2 < die[3]:
        column = 0
        while die[0] + FIRST + column * PITCH - PAD / 2 < die[2]:
            found.append((column, row, die[0] + FIRST + column * PITCH, die[1] + FIRST + row * PITCH))
            column += 1
        row += 1
    return found


def straps_under(strap_list, x, y, die):
    # The pad is clipped to the die, since a strap ends at the die edge.
    left, bottom, right, top = pad_box(x, y)
    left, bottom = max(left, die[0]), max(bottom, die[1])
    right, top = min(right, die[2]), min(top, die[3])
    return sorted(strap for strap in strap_list
                  if left <= strap[0] <= right and strap[2] <= bottom and strap[3] >= top), bottom, top


def main():
    parser = argparse.ArgumentParser(description="Sign-off's supply sources at the bumps, from a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--monitor-outside", action="store_true",
                        help="the monitor's bump lies outside the block, so no pad may reach over the keep-out")
    args = parser.parse_args()
    try:
        die, keepout, straps = read_def(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"power_sources: {error}", file=sys.stderr)
        return 2

    # MONITOR SITE
    # Exactly one pad must reach over the keep-out. With none the monitor's bump is unknown, and a
    # guess could hand one of the block's own bumps to the monitor, or the monitor's to the block.
    found = sites(die)
    monitors = [site for site in found if overlaps(pad_box(site[2], site[3]), keepout)]
    if args.monitor_outside:
        # Every site feeds the block. A pad over the keep-out would be the monitor's or a short to it.
        if monitors:
            listed = ", ".join(f"({site[2]:g}, {site[3]:g})" for site in monitors)
            print(f"power_sources: {len(monitors)} bump pads reach over the keep-out "
                  f"({keepout[0]:g}, {keepout[1]:g}) to ({keepout[2]:g}, {keepout[3]:g}), none expected: {listed}",
                  file=sys.stderr)
            return 1
        monitor = None
    elif len(monitors) != 1:
        listed = ", ".join(f"({site[2]:g}, {site[3]:g})" for site in monitors) or "none"
        print(f"power_sources: {len(monitors)} bump pads reach over the keep-out "
              f"({keepout[0]:g}, {keepout[1]:g}) to ({keepout[2]:g}, {keepout[3]:g}), not exactly one: {listed}",
              file=sys.stderr)
        return 1
    else:
        monitor = monitors[0]
        monitor_rail = "VDD" if (monitor[0] + monitor[1]) % 2 == 0 else "VSS"
        monitor_straps = {rail: len(straps_under(straps[rail], monitor[2], monitor[3], die)[0])
                          for rail in ("VDD", "VSS")}

    # FEED POINTS
    points = {"VDD": [], "VSS": []}
    lines = []
    for column, row, x, y in found:
        if monitor and (column, row) == monitor[:2]:
            continue
        rail = "VDD" if (column + row) % 2 == 0 else "VSS"
        under, bottom, top = straps_under(straps[rail], x, y, die)
        if not under:
            print(f"power_sources: no {rail} strap under the pad at ({x:g}, {y:g})", file=sys.stderr)
            return 1
        for strap in under:
            points[rail].extend((strap[0], min(max(y + offset, bottom), top)) for offset in POINT_OFFSETS)
        lines.append(f"# {rail} bump ({column}, {row}) at ({x:g}, {y:g}): {len(under)} straps")

    with open(args.output, "w") as handle:
        handle.write(f"# Generated by scripts/power_sources.py from {args.def_file}; do not edit.\n")
        if monitor:
            handle.write(f"# Die {die[2] - die[0]:g} x {die[3] - die[1]:g} um. The {monitor_rail} site "
                         f"({monitor[0]}, {monitor[1]}) at ({monitor[2]:g}, {monitor[3]:g}) reaches over the keep-out\n"
                         f"# and feeds the monitor. The {monitor_straps['VDD']} VDD and {monitor_straps['VSS']} VSS "
                         f"straps under its pad get no feed point.\n")
        else:
            handle.write(f"# Die {die[2] - die[0]:g} x {die[3] - die[1]:g} um. No pad reaches over the keep-out, so every "
                         f"site feeds the block\n# and the monitor's bump lies outside it.\n")
        for line in lines:
            handle.write(line + "\n")
        handle.write("[power]\n")
        for rail in ("VDD", "VSS"):
            handle.write(f"sources.{rail} = [\n")
            for x, y in points[rail]:
                handle.write(f'  ["{LAYER}", {x:.3f}, {y:.3f}],\n')
            handle.write("]\n")
    print(f"power_sources: {sum(1 for line in lines if 'VDD' in line)} VDD and "
          f"{sum(1 for line in lines if 'VSS' in line)} VSS bumps, "
          f"{len(points['VDD'])} and {len(points['VSS'])} points; the monitor's site is "
          + (f"({monitor[2]:g}, {monitor[3]:g})" if monitor else "outside the block"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
