#!/usr/bin/env python3
import argparse
import re
import sys

SOURCE_COMMON = re.compile(r"^source\s+(constraints/\S+\.sdc)\s*$")
SOURCE_HELPER = re.compile(r"^source\s+/opt/signoff/\S+\s*$")
AT_MEAN = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+([-\d.]+)\s+(.*)$")
HELD_HIGH = re.compile(r"^set_case_analysis\s+1\s+\[get_ports\s+(\w+)\]\s*$")

# The kit's clock gate and its test enable
GATE_CELLS = "ICG*"
GATE_TEST_PIN = "SE"

# With a reference pin, sign-off counts an input's latest arrival from the reference register's
# late clock and its earliest from the early one. An output's setup check counts from the early
# clock and its hold check from the late one.
OFFSETS = {
    ("set_input_delay", "-max"): ("late", "+"),
    ("set_input_delay", "-min"): ("early", "+"),
    ("set_output_delay", "-max"): ("early", "-"),
    ("set_output_delay", "-min"): ("late", "-"),
}


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def read_measure(path):
    clocks = {}
    corner = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["corner"]:
                corner = words[1]
            elif words[:1] == ["clock"]:
                fields = dict(zip(words[2::2], words[3::2]))
                clocks[words[1]] = {key: float(fields[key]) for key in ("early", "late", "mean")}
    if corner is None or not clocks:
        fail(f"{path}: no corner or clock lines")
    return corner, clocks


def expand(path, corner, clocks, variables, out, test_enable=None):
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{path} line {number}"
        if SOURCE_HELPER.match(line):
            continue
        common = SOURCE_COMMON.match(line)
        if common:
            out.append("set_propagated_clock [all_clocks]")
            out.append("")
            expand(common.group(1), corner, clocks, variables, out, test_enable)
            continue
        if line.startswith("source"):
            fail(f"{where}: unexpected {line}")
        mean = AT_MEAN.match(line)
        if mean:
            variable, clock = mean.groups()
            if clock not in clocks:
                fail(f"{where}: no arrival of {clock} at {corner}")
            arrival = clocks[clock]
            variables[variable] = clock
            out.append(f"# {clock} reaches its registers {arrival['mean']:.1f} ps after its port on average at the {corner}")
            out.append(f"# corner, {arrival['early']:.1f} ps early and {arrival['late']:.1f} ps late with the derates.")
            out.append(f"set {variable}_early {arrival['early']:.1f}")
            out.append(f"set {variable}_late {arrival['late']:.1f}")
            continue
        delay = PORT_DELAY.match(line)
        if delay:
            command, variable, bound, value, rest = delay.groups()
            if variable not in variables:
                fail(f"{where}: ${variable} is not a clock arrival")
            edge, sign = OFFSETS[(command, bound)]
            out.append(f"{command} -clock {variables[variable]} {bound} [expr {{{value} {sign} ${variable}_{edge}}}] {rest}")
            continue
        if "at_mean_arrival" in line or "mean_clock_arrival" in line or "{*}$" in line:
            fail(f"{where}: cannot rewrite {line}")
        out.append(line)
        held = HELD_HIGH.match(line)
        if held and held.group(1) == test_enable:
            out.append("# OpenSTA passes no rising edge through a clock gate whose test enable it sees held at 1,")
            out.append("# which would leave the registers behind the gates untimed. The gates' test enables are")
            out.append("# therefore left unknown. The gates still pass the clock, as they do with the enable at 1.")
            out.append(f'set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ {GATE_CELLS}"] '
                       f'-filter "direction == input && name == {GATE_TEST_PIN}"]')


def main():
    parser = argparse.ArgumentParser(description="A mode's constraints with the clock arrivals of one corner as numbers")
    parser.add_argument("--sdc", required=True, help="the mode's committed constraints")
    parser.add_argument("--measure", required=True, help="the corner's clock arrivals")
    parser.add_argument("--output", required=True)
    parser.add_argument("--test-enable", help="port on the clock gates' test enables, whose value 1 is kept from them")
    args = parser.parse_args()

    corner, clocks = read_measure(args.measure)
    out = [f"# Written by scripts/handoff_sdc.py from {args.sdc} with the clock arrivals of the routed block at the {corner} corner"]
    expand(args.sdc, corner, clocks, {}, out, args.test_enable)
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
