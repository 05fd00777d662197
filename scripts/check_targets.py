#!/usr/bin/env python3
import argparse
import re
import sys

# TARGETS
SLVT_SHARE_PCT = 28.0
STARTING_UTILIZATION_PCT = 53.0
INSERTION_PS = 300.0
SLOW_CORNER = "slow"

VT_SUFFIXES = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
# Fill, decap and tap cells carry no logic and are not instances for the Vt mix.
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
CLOCK_COLUMNS = ["corner", "registers", "insertion_ps", "earliest_ps", "mean_ps", "skew_ps", "port_regs",
                 "port_from_mean_ps"]


class InputError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise InputError(f"{path}: {kind} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            cell_class = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", body, re.M)
            masters[name] = (cell_class.group(1) if cell_class else "", width * height)
    if not masters or not sites:
        raise InputError("the LEF files give no cells or no site")
    return masters, sites


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path, masters, sites):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS")
    units = int(units.group(1))

    # Core from the rows
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise InputError(f"{path}: no ROW")
    low_x = low_y = float("inf")
    high_x = high_y = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise InputError(f"{path}: row site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        low_x, low_y = min(low_x, x), min(low_y, y)
        high_x = max(high_x, x + (int(count_x) - 1) * int(step_x) / units + width)
        high_y = max(high_y, y + (int(count_y) - 1) * int(step_y) / units + height)
    core_area = (high_x - low_x) * (high_y - low_y)

    # Instances by master
    declared, body = section(text, "COMPONENTS", path)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M)
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read of {declared}")
    counts = {}
    for _, master in components:
        counts[master] = counts.get(master, 0) + 1
    missing = sorted(master for master in counts if master not in masters)
    if missing:
        raise InputError(f"{path}: masters in no LEF: {' '.join(missing[:5])}")
    return core_area, counts


def read_clock_report(path):
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not lines or lines[0] != CLOCK_COLUMNS:
        raise InputError(f"{path}: the header is not the clock report's")
    corners = {}
    for fields in lines[1:]:
        if fields[:3] == ["largest", "clock", "slew"]:
            try:
                corners["largest_slew_ps"] = float(fields[-2])
            except (ValueError, IndexError):
                raise InputError(f"{path}: cannot read the line '{' '.join(fields)}'")
            continue
        if len(fields) != len(CLOCK_COLUMNS):
            raise InputError(f"{path}: cannot read the line '{' '.join(fields)}'")
        try:
            corners[fields[0]] = dict(zip(CLOCK_COLUMNS[1:], (float(value) for value in fields[1:])))
        except ValueError:
            raise InputError(f"{path}: cannot read the line '{' '.join(fields)}'")
    if SLOW_CORNER not in corners:
        raise InputError(f"{path}: no {SLOW_CORNER} corner")
    largest_slew = corners.pop("largest_slew_ps", None)
    return corners, largest_slew


def main():
    parser = argparse.ArgumentParser(description="The specification's targets that sign-off does not measure")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--clock-report", required=True, help="the clock report of the routed stage")
    parser.add_argument("--insertion-ps", type=float, default=INSERTION_PS, help="insertion delay limit at SS")
    parser.add_argument("--port-offset-ps", type=float, help="limit on the port registers' offset from the mean")
    parser.add_argument("--clock-slew-ps", type=float, help="limit on the largest clock slew at a register")
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef)
        core_area, counts = read_def(args.def_file, masters, sites)
        corners, largest_slew = read_clock_report(args.clock_report)
    except InputError as error:
        print(f"check_targets: {error}", file=sys.stderr)
        return 2

    # Vt mix and area
    by_vt = {"SLVT": 0, "LVT": 0, "RVT": 0}
    cell_area = macro_area = 0.0
    for master, count in counts.items():
        cell_class, area = masters[master]
        if cell_class.startswith("BLOCK"):
            macro_area += count * area
            continue
        if cell_class in PHYSICAL_CLASSES:
            continue
        vt = next((vt for suffix, vt in VT_SUFFIXES.items() if master.endswith(suffix)), None)
        if vt is None:
            print(f"check_targets: no threshold voltage in the name {master}", file=sys.stderr)
            return 2
        by_vt[vt] += count
        cell_area += count * area
    instances = sum(by_vt.values())
    if not instances or core_area <= 0:
        print("check_targets: no instances or no core", file=sys.stderr)
        return 2
    slvt_pct = 100.0 * by_vt["SLVT"] / instances
    utilization_pct = 100.0 * (cell_area + macro_area) / core_area

    results = []

    def line(name, figure, limit, passed):
        results.append((name, passed))
        verdict = "INFO" if passed is None else ("PASS" if passed else "FAIL")
        print(f"{name:<28} {figure:>28}  {limit:<30} {verdict}")

    line("slvt_share", f"{slvt_pct:.1f}% of {instances}", f"at most {SLVT_SHARE_PCT:g}%", slvt_pct <= SLVT_SHARE_PCT)
    line("utilization", f"{utilization_pct:.1f}%", f"none, {STARTING_UTILIZATION_PCT:g}% at the start", None)
    slow = corners[SLOW_CORNER]
    line("insertion_delay_slow", f"{slow['insertion_ps']:.1f} ps", f"at most {args.insertion_ps:g} ps",
         slow["insertion_ps"] <= args.insertion_ps)
    for corner, figures in corners.items():
        line(f"clock_skew_{corner}", f"{figures['skew_ps']:.1f} ps", "none", None)
    for corner, figures in corners.items():
        if figures["port_regs"] <= 0:
            print(f"check_targets: no port registers at {corner}", file=sys.stderr)
            return 2
        if args.port_offset_ps is None:
            line(f"port_register_offset_{corner}", f"{figures['port_from_mean_ps']:.1f} ps",
                 "judged by sign-off's clocks check", None)
        else:
            line(f"port_register_offset_{corner}", f"{figures['port_from_mean_ps']:.1f} ps",
                 f"at most {args.port_offset_ps:g} ps", figures["port_from_mean_ps"] <= args.port_offset_ps)
    if args.clock_slew_ps is not None:
        if largest_slew is None:
            print("check_targets: the clock report gives no largest clock slew", file=sys.stderr)
            return 2
        line("clock_slew_worst_corner", f"{largest_slew:.1f} ps", f"at most {args.clock_slew_ps:g} ps",
             largest_slew <= args.clock_slew_ps)
    print(f"instances: {by_vt['SLVT']} SLVT, {by_vt['LVT']} LVT, {by_vt['RVT']} RVT, without fill, decap, taps "
          f"and SRAMs; area {cell_area:.1f} um2 of cells and {macro_area:.1f} um2 of SRAMs in {core_area:.1f} um2 "
          f"of core")
    failed = [name for name, passed in results if passed is False]
    print(f"TARGETS FAIL ({', '.join(failed)})" if failed else "TARGETS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
