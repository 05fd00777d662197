#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|[\w$]+)[ \t]*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.DOTALL)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_")
STATE = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)\w*_ASAP7_75t_|^fakeram")


def fail(message):
    sys.exit(f"eco_cones: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.inputs = set()
        for direction, msb, lsb, name in PORT.findall(text):
            if direction != "input":
                continue
            if msb:
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.inputs.add(f"{name}[{index}]")
            else:
                self.inputs.add(name)
        self.instances = {}
        self.drivers = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = plain(name)
            pins = {}
            for pin, net in PIN.findall(body):
                if net.startswith("{"):
                    bits = [plain(bit.strip()) for bit in net.strip("{}").split(",")]
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    if net in self.drivers:
                        fail(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
        if not self.instances:
            fail(f"{path}: no instances read")

    # A cell's signature: its master and, pin by pin, where its inputs come from, back to register
    # and macro outputs and ports. Equal signatures in two netlists mean equal logic.
    def signature(self, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in self.inputs or current not in self.drivers:
                memo[current] = ("port", current)
                stack.pop()
                continue
            name, pin = self.drivers[current]
            master, pins = self.instances[name]
            if STATE.match(master):
                memo[current] = ("state", name, pin)
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if p.split("[")[0] not in OUTPUT_PINS)
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = hash((master, pin, tuple((p, memo[n]) for p, n in inputs)))
            stack.pop()
        return memo[net]

    def flops(self):
        return {name for name, (master, _) in self.instances.items() if FLOP.match(master)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout that the ECO starts from")
    parser.add_argument("--changed", nargs="+", required=True, help="registers of both netlists whose input logic changes")
    parser.add_argument("--output", required=True, help="Tcl file of the cones for the ECO stage")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    start = Netlist(args.start)
    flops = netlist.flops()
    old_flops = start.flops()

    # CHANGED REGISTERS
    # A register of the patched netlist is new if the frozen one lacks it. The rest are listed by
    # pattern and must exist in both.
    new_flops = sorted(flops - old_flops)
    changed = sorted(name for name in flops & old_flops if any(fnmatch.fnmatchcase(name, p) for p in args.changed))
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in flops & old_flops):
            fail(f"pattern {pattern} matches no register of both netlists")
    removed = sorted(old_flops - flops)
    if removed:
        fail(f"{len(removed)} registers of the frozen netlist are gone, such as {removed[0]}")
    for name in new_flops:
        master, pins = netlist.instances[name]
        if pins.get("CLK") != "clk":
            fail(f"new register {name} is clocked by {pins.get('CLK')}, not by clk")

    # CLOCK GATES
    # A changed register behind a clock gate takes its enable from the gate, so the gate's enable
    # logic changes with it. The gate must clock the same registers in both netlists.
    gates = {}
    for name in changed:
        clock = netlist.instances[name][1]["CLK"]
        driver = netlist.drivers.get(clock)
        if driver and netlist.instances[driver[0]][0].startswith("ICG"):
            gates[driver[0]] = clock
    gate_flops = {}
    for gate, clock in gates.items():
        gate_flops[gate] = sorted(name for name in flops if netlist.instances[name][1]["CLK"] == clock)
        old_clocks = {start.instances[name][1]["CLK"] for name in gate_flops[gate] if name in start.instances}
        old_gates = {start.drivers.get(clock, (None,))[0] for clock in old_clocks}
        if len(old_gates) != 1 or None in old_gates:
            fail(f"the registers of clock gate {gate} have {len(old_gates)} gates in the frozen netlist")
        old_gate = old_gates.pop()
        old_members = sorted(name for name in old_flops if start.instances[name][1]["CLK"] == start.instances[old_gate][1]["GCLK"])
        if old_members != gate_flops[gate]:
            fail(f"clock gate {gate} and {old_gate} of the frozen netlist clock different registers")

    # FAN-IN CONES
    # Walk back from each data pin and changed gate enable to register and macro outputs and input
    # ports. Cone cells are copied once, however many registers share them.
    cells = {}
    starts = set()
    pending = [netlist.instances[name][1]["D"] for name in new_flops + changed]
    pending += [netlist.instances[gate][1]["ENA"] for gate in gates]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.inputs:
            starts.add(net)
            continue
        if net not in netlist.drivers:
            fail(f"net {net} has no driver")
        name, pin = netlist.drivers[net]
        master, pins = netlist.instances[name]
        if STATE.match(master):
            if master.startswith("ICG"):
                fail(f"data net {net} comes from clock gate {name}")
            starts.add(net)
            continue
        cells[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if input_pin.split("[")[0] not in OUTPUT_PINS:
                pending.append(input_net)

    # REUSE
    # A cone cell whose logic the frozen netlist already has, in a cell that the layout still
    # holds, is not copied: its loads take that cell's output.
    with open(args.layout) as handle:
        placed = {plain(name) for _, name, _ in INSTANCE.findall(handle.read())}
    old_memo = {}
    old_cells = {}
    for net, (name, pin) in start.drivers.items():
        if name in placed and not STATE.match(start.instances[name][0]):
            old_cells.setdefault(start.signature(net, old_memo), (name, pin))
    new_memo = {}
    reused = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                match = old_cells.get(netlist.signature(net, new_memo))
                if match:
                    reused[net] = match
    # Keep only the cells that some copied cell or register still reads.
    needed = set()
    pending = [netlist.instances[name][1]["D"] for name in new_flops + changed]
    pending += [netlist.instances[gate][1]["ENA"] for gate in gates]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net in reused or net in netlist.inputs:
            continue
        seen.add(net)
        name, _ = netlist.drivers[net]
        if name not in cells:
            continue
        needed.add(name)
        for input_pin, input_net in cells[name][1].items():
            if input_pin.split("[")[0] not in OUTPUT_PINS:
                pending.append(input_net)
    total = len(cells)
    cells = {name: cells[name] for name in needed}

    # TCL
    def reference(net):
        if net in netlist.inputs:
            return f"port {{{net}}}"
        if net in reused:
            name, pin = reused[net]
            return f"pin {{{name}}} {pin}"
        name, pin = netlist.drivers[net]
        if name in cells or name in new_flops:
            return f"net {{eco_{net}}}"
        if name not in placed:
            fail(f"{name}, which drives {net}, is not in the layout")
        return f"pin {{{name}}} {pin}"

    with open(args.output, "w") as handle:
        handle.write(f"# Written by scripts/eco_cones.py from {args.netlist} against {args.start}.\n")
        handle.write(f"set eco_new_registers {{\n")
        for name in new_flops:
            master, pins = netlist.instances[name]
            handle.write(f"    {{{{{name}}} {master} {{{reference(pins['D'])}}} eco_{pins['QN']}}}\n")
        handle.write("}\n")
        handle.write("set eco_changed_registers {\n")
        for name in changed:
            handle.write(f"    {{{{{name}}} {{{reference(netlist.instances[name][1]['D'])}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_changed_gates {\n")
        for gate in sorted(gates):
            members = " ".join(f"{{{name}}}" for name in gate_flops[gate])
            handle.write(f"    {{{{{members}}} {{{reference(netlist.instances[gate][1]['ENA'])}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin.split("[")[0] in OUTPUT_PINS:
                    connections.append(f"{{{pin} {{net {{eco_{net}}}}}}}")
                else:
                    connections.append(f"{{{pin} {{{reference(net)}}}}}")
            handle.write(f"    {{eco_{name} {master} {{{' '.join(connections)}}}}}\n")
        handle.write("}\n")
    print(f"eco cones: {len(new_flops)} new registers, {len(changed)} changed registers behind {len(gates)} clock gates, "
          f"{total} cone cells, "
          f"{len(cells)} of them copied, {len(reused)} outputs taken from the layout")


if __name__ == "__main__":
    main()
