#!/usr/bin/env python3
"""Static drop at each bump site of a placed layout, against another layout's at the same sites.

Each cell's supply pin is given to the nearest site of its rail, and a site's figure is the worst
drop among its cells. The layouts' drop files come from the flow's own analysis (make
drop-estimate), whose report gives the supply of each rail.
"""
import argparse
import csv
import math
import os
import re
import sys

RAILS = ("VDD", "VSS")


class DropError(Exception):
    pass


def read_sites(path):
    sites = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"# (VDD|VSS) bump \((\d+), (\d+)\) at \(([\d.]+), ([\d.]+)\)", line)
            if match:
                sites.append((match.group(1), float(match.group(4)), float(match.group(5))))
    if not sites:
        raise DropError(f"{path}: no bump sites")
    return sites


def read_supply(folder):
    path = os.path.join(folder, "drop_estimate.txt")
    with open(path) as handle:
        text = handle.read()
    # The supply is read as printed. Taken from the rounded worst drop over its rounded percentage,
    # it came out up to 3 mV low, and every VDD figure with it.
    supplies = [float(value) for value in re.findall(r"Supply voltage\s*:\s*([-\d.e+]+)\s*V", text)]
    if len(supplies) != 2 or not supplies[0]:
        raise DropError(f"{path}: no supply voltage for both rails")
    return supplies[0]


def site_drops(folder, sources):
    supply = read_supply(folder)
    sites = read_sites(sources)
    worst = {}
    for rail in RAILS:
        own = [site for site in sites if site[0] == rail]
        path = os.path.join(folder, f"drop_{rail}.csv")
        count = 0
        with open(path) as handle:
            for row in csv.DictReader(handle):
                try:
                    x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    raise DropError(f"{path}: unread row {row}")
                nearest = min(own, key=lambda site: math.hypot(site[1] - x, site[2] - y))
                drop = (supply - volts if rail == "VDD" else volts) * 1000.0
                key = (rail, nearest[1], nearest[2])
                worst[key] = max(worst.get(key, 0.0), drop)
                count += 1
        if not count:
            raise DropError(f"{path}: no cells")
    return supply, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", nargs=2, metavar=("FOLDER", "SOURCES"), required=True)
    parser.add_argument("--reference", nargs=2, metavar=("FOLDER", "SOURCES"), required=True)
    args = parser.parse_args()
    try:
        supply, design = site_drops(*args.design)
        _reference_supply, reference = site_drops(*args.reference)
    except (OSError, DropError) as error:
        print(f"site_drop: {error}", file=sys.stderr)
        return 2
    print(f"site_drop: worst drop at each site in mV (of {supply * 1000:.0f} mV), design {args.design[0]} "
          f"against reference {args.reference[0]}")
    print(f"{'rail':4} {'site':>14} {'design':>8} {'reference':>10}")
    for key in sorted(design, key=lambda item: (item[0], item[2], item[1])):
        rail, x, y = key
        other = reference.get(key)
        print(f"{rail:4} {f'({x:g}, {y:g})':>14} {design[key]:8.2f} {other if other is None else round(other, 2)!s:>10}")
    for key in sorted(set(reference) - set(design)):
        print(f"{key[0]:4} {f'({key[1]:g}, {key[2]:g})':>14} {'none':>8} {reference[key]:10.2f}")
    for rail in RAILS:
        ours = max(value for key, value in design.items() if key[0] == rail)
        theirs = max(value for key, value in reference.items() if key[0] == rail)
        print(f"worst {rail}: design {ours:.2f} mV ({ours / supply / 10:.2f}%), reference {theirs:.2f} mV "
              f"({theirs / supply / 10:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
