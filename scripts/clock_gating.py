#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

# Synthesis names each register after its RTL register and the kind of flop it inferred, and an
# E in that kind marks a register loaded under an enable.
ENABLE_KIND = re.compile(r"\$_(?:S?DFFE|SDFFCE|DFFSRE|ALDFFE)_")
FLOP_CELLS = ("DFF", "SDF", "ASYNC_DFF")
GATE_CELLS = ("ICG",)
BUFFER_CELLS = ("BUF", "HB")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class InputError(Exception):
    pass


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    drivers = {}
    flops = []
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        name = name.lstrip("\\")
        if cell.startswith(GATE_CELLS):
            if "GCLK" not in pins:
                raise InputError(f"{path}: clock gate {name} has no GCLK")
            drivers[pins["GCLK"]] = ("gate", name, None)
        elif cell.startswith(BUFFER_CELLS) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = ("buffer", name, pins["A"])
        elif cell.startswith(FLOP_CELLS):
            if "CLK" not in pins:
                raise InputError(f"{path}: register {name} has no CLK")
            flops.append((name, pins["CLK"]))
    if not flops:
        raise InputError(f"{path}: no registers")
    return drivers, flops


def clock_source(net, drivers):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        kind, name, upstream = drivers[net]
        if kind == "gate":
            return name
        net = upstream
    return None


def register_name(instance):
    return re.sub(r"\[\d+\]", "[]", instance.split("$")[0])


def main():
    parser = argparse.ArgumentParser(description="Registers loaded under an enable and the clock gates in front of them")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--require", action="append", default=[],
                        help="registers (glob on the RTL name) that must all sit behind a clock gate")
    parser.add_argument("--list", type=int, default=40, help="ungated registers to list")
    args = parser.parse_args()

    try:
        drivers, flops = read_netlist(args.netlist)
    except InputError as error:
        print(f"clock_gating: {error}", file=sys.stderr)
        return 2

    enabled = [(name, clock) for name, clock in flops if ENABLE_KIND.search(name)]
    ungated = [name for name, clock in enabled if clock_source(clock, drivers) is None]
    gates = {clock_source(clock, drivers) for name, clock in flops} - {None}
    print(f"registers {len(flops)}, loaded under an enable {len(enabled)}, of these behind a clock gate "
          f"{len(enabled) - len(ungated)} and on a free clock {len(ungated)}; clock gates in use {len(gates)}")
    by_register = collections.Counter(register_name(name) for name in ungated)
    for register, count in by_register.most_common(args.list):
        print(f"  free clock: {register} ({count} bits)")

    failed = []
    for pattern in args.require:
        matched = [name for name, clock in enabled if fnmatch.fnmatchcase(register_name(name), pattern)]
        if not matched:
            print(f"clock_gating: {pattern} matches no register loaded under an enable", file=sys.stderr)
            return 2
        free = sorted({register_name(name) for name in ungated if fnmatch.fnmatchcase(register_name(name), pattern)})
        verdict = "FAIL" if free else "PASS"
        print(f"required {pattern}: {len(matched)} bits, {len(free)} registers on a free clock {verdict}"
              + (f" ({', '.join(free)})" if free else ""))
        if free:
            failed.append(pattern)
    print(f"GATING FAIL ({', '.join(failed)})" if failed else "GATING PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
