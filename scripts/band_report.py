#!/usr/bin/env python3
"""Cell area and bus crossings of each channel of the SRAM band, from a placed or routed DEF.

The band's columns are the SRAMs' x ranges; a channel is the gap between two columns, from the
band's foot to the top of the core. For each channel the report gives the standard-cell area
inside it, the SRAM signal pins that face it, and the nets that leave it through its mouth at the
band's foot (a net with a pin inside the channel and a pin south of the band). The south region
under the band is reported as one more line. The specification derives release 3.0's channel
widths from these figures of release 2.0's layout.

A net from an SRAM pin straight to the logic south of the band, with no cell in any channel, is
counted at no mouth above. A second table counts those nets for the channel that the SRAM's pin
edge faces (a net with SRAMs facing two channels counts in each), beside the mouth counts, with
the totals.
"""
import argparse
import glob
import os
import re
import sys


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--band-depth", type=float, default=84.096)
    parser.add_argument("--core-top", type=float, required=True, help="top of the core in um")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lef_dir)
        if not sizes:
            raise ValueError(f"no LEF sizes in {args.lef_dir}")
        with open(args.def_file) as handle:
            text = handle.read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        components = {}
        pattern = r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
        for name, master, x, y, orient in re.findall(pattern, section(text, "COMPONENTS"), re.M):
            if master not in sizes:
                raise ValueError(f"no LEF size for {master}")
            components[name] = (master, int(x) / units, int(y) / units, orient)
        nets = {}
        for body in re.split(r";\s*\n", section(text, "NETS")):
            head = re.match(r"\s*-\s+(\S+)", body)
            if not head:
                continue
            route = body.find("+ ROUTED")
            conn = body if route < 0 else body[:route]
            nets[head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", conn)
    except (OSError, ValueError, AttributeError) as error:
        print(f"band_report: {error}", file=sys.stderr)
        return 2

    band_bottom = args.core_top - args.band_depth
    srams = {name: value for name, value in components.items() if value[0].startswith("fakeram")}
    if not srams:
        print("band_report: no SRAMs in the DEF", file=sys.stderr)
        return 2
    # Columns west to east; the gaps wider than 2 um between them are channels.
    spans = sorted({(x, round(x + sizes[master][0], 3)) for master, x, _y, _o in srams.values()})
    columns = []
    for left, right in spans:
        if columns and left < columns[-1][1] - 1e-3:
            columns[-1] = (columns[-1][0], max(columns[-1][1], right))
        else:
            columns.append((left, right))
    channels = []
    for (_l1, right), (left, _r2) in zip(columns, columns[1:]):
        if left - right > 2.0:
            channels.append((right, left))
    names = "VABCDEFG"

    def region(x, y):
        if y < band_bottom:
            return "south"
        for index, (left, right) in enumerate(channels):
            if left <= x < right:
                return names[index]
        return "column"

    area = {}
    place = {}
    for name, (master, x, y, _o) in components.items():
        width, height = sizes[master]
        where = region(x + width / 2, y + height / 2)
        place[name] = where
        if master.startswith("fakeram"):
            continue
        if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        area[where] = area.get(where, 0.0) + width * height
    # SRAM pins facing each channel: the channel that the SRAM's pin edge looks into.
    pins = {}
    faces = {}
    for name, (master, x, y, orient) in srams.items():
        width = sizes[master][0]
        edge = x + width if orient in ("FN", "MY") else x
        for index, (left, right) in enumerate(channels):
            if abs(edge - left) < 2.5 or abs(edge - right) < 2.5:
                count = sum(1 for members in nets.values() for comp, _pin in members if comp == name)
                pins[names[index]] = pins.get(names[index], 0) + count
                faces[name] = names[index]
    mouth = {}
    sram_south = {}
    sram_south_nets = 0
    for members in nets.values():
        where = {place.get(comp) for comp, _pin in members if comp != "PIN"}
        if "south" not in where:
            continue
        counted = False
        for index in range(len(channels)):
            if names[index] in where:
                mouth[names[index]] = mouth.get(names[index], 0) + 1
                counted = True
        # An SRAM pin straight to the south logic, with no cell in any channel on the way.
        facing = {faces[comp] for comp, _pin in members if comp in faces}
        if facing and not counted:
            sram_south_nets += 1
            for name in facing:
                sram_south[name] = sram_south.get(name, 0) + 1

    print(f"band_report: {args.def_file}, band from y {band_bottom:.3f} to {args.core_top:.3f} um")
    for index, (left, right) in enumerate(channels):
        name = names[index]
        print(f"channel {name} x {left:.3f}..{right:.3f} width {right - left:.3f} um: cells {area.get(name, 0.0):.1f} um2, "
              f"SRAM pins facing {pins.get(name, 0)}, nets through the mouth {mouth.get(name, 0)}")
    print(f"south of the band: cells {area.get('south', 0.0):.1f} um2")
    print(f"beside the columns: cells {area.get('column', 0.0):.1f} um2")
    print(f"total: cells {sum(area.values()):.1f} um2 (taps, fill and decap left out)")
    print("nets across each channel's mouth: cell in the channel to the south, SRAM pin facing the channel "
          "straight to the south (no cell in any channel), and both")
    print(f"  {'channel':<8}{'mouth':>8}{'SRAM-south':>12}{'both':>8}")
    for name in names[:len(channels)]:
        both = mouth.get(name, 0) + sram_south.get(name, 0)
        print(f"  {name:<8}{mouth.get(name, 0):>8}{sram_south.get(name, 0):>12}{both:>8}")
    print(f"  {'total':<8}{sum(mouth.values()):>8}{sum(sram_south.values()):>12}"
          f"{sum(mouth.values()) + sum(sram_south.values()):>8}")
    print(f"SRAM nets to the south: {sram_south_nets} nets, {sum(sram_south.values())} channel crossings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
