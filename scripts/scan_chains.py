#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
RING_CHAIN = 7
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
# The chain ends pass an AND gate with scan_en on B, so its A pin is followed like a repeater.
REPEATER = re.compile(r"^(BUF|INV|HB|AND2)\w*_ASAP7_75t_")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
STITCH = re.compile(r"scan stitch: chain (\d+), (\d+) flops, from (\S+) to (\S+)")
CLOCK_PORTS = ("clk", "clk_ring")
# A clock net is followed back through buffers, inverters and clock gates to its port.
CLOCK_STAGES = {re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_"): "A", re.compile(r"^ICG\w*_ASAP7_75t_"): "CLK"}


def fail(message):
    sys.exit(f"scan_chains: {message}")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.clock_roots = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = dict(PIN.findall(body))
            self.instances[name] = (master, pins, match.span(3))
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and net:
                    self.loads[net].append((name, pin))
                elif net:
                    self.drivers[net] = name

    # The clock port that a clock net comes from.
    def clock_root(self, net):
        path = []
        while net not in CLOCK_PORTS and net not in self.clock_roots:
            path.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                fail(f"clock net {net} has no driver and is no clock port")
            master, pins, _ = self.instances[driver]
            stage = next((pin for pattern, pin in CLOCK_STAGES.items() if pattern.match(master)), None)
            if stage is None or not pins.get(stage):
                fail(f"clock net {net} is driven by {driver} ({master}), which is no clock buffer or gate")
            net = pins[stage]
        root = self.clock_roots.get(net, net)
        for step in path:
            self.clock_roots[step] = root
        return root

    def scan_flops(self):
        return [name for name, (master, _, _) in self.instances.items() if SCAN_FLOP.match(master)]

    # The next SI pin, or the scan output, reached from a net through repeaters alone.
    def next_stage(self, net, chain, inverted):
        found = []
        if net == f"scan_out[{chain}]":
            found.append((None, inverted))
        for name, pin in self.loads[net]:
            master = self.instances[name][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((name, inverted))
            elif REPEATER.match(master) and pin == "A":
                output = self.instances[name][1].get("Y")
                if output:
                    found.extend(self.next_stage(output, chain, inverted ^ master.startswith("INV")))
        return found

    def trace(self, chain):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        seen = set()
        while True:
            stages = self.next_stage(net, chain, 0)
            if len(stages) != 1:
                fail(f"chain {chain}: {len(stages)} scan paths leave net {net}")
            flop, inverted = stages[0]
            inversions += inverted
            if flop is None:
                return flops, inversions
            if flop in seen:
                fail(f"chain {chain}: loop at {flop}")
            seen.add(flop)
            flops.append(flop)
            inversions += 1
            net = self.instances[flop][1].get("QN")
            if not net:
                fail(f"chain {chain}: {flop} has no QN net")

    # A copy of the text with some pins of some instances on new nets.
    def with_pins(self, changes):
        text = self.text
        for name in sorted(changes, key=lambda inst: self.instances[inst][2][0], reverse=True):
            start, end = self.instances[name][2]
            body = text[start:end]
            for pin, net in changes[name].items():
                body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", body)
                if count != 1:
                    fail(f"{name}: {count} {pin} pins")
            text = text[:start] + body + text[end:]
        return text


def read_stitch(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = STITCH.search(line)
            if match:
                chains[int(match.group(1))] = int(match.group(2))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: stitch lines for chains {sorted(chains)}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", required=True, help="placement log with the stitch's chain lines")
    parser.add_argument("--plusargs", help="write the chain lengths as simulator plusargs")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="tie low the SI of the middle flop of CHAIN")
    parser.add_argument("--swap", metavar="A,B", help="swap the scan inputs of chains A and B")
    parser.add_argument("--reclock", type=int, metavar="CHAIN", help="clock the middle flop of CHAIN from the other clock port")
    parser.add_argument("--output", help="netlist copy with the fault")
    parser.add_argument("--describe", help="write each chain's ports, clock, length and flops in shift order as CSV")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    stitched = read_stitch(args.stitch_log)

    # CHAINS
    chains = [netlist.trace(chain) for chain in range(CHAINS)]
    on_chains = [flop for flops, _ in chains for flop in flops]
    # Unused spare flops stay off the chains, and are counted apart by name.
    scan_flops = [flop for flop in netlist.scan_flops() if not flop.startswith("spare_")]
    spare_flops = [flop for flop in netlist.scan_flops() if flop.startswith("spare_") and flop not in on_chains]
    for chain, (flops, inversions) in enumerate(chains):
        if args.plusargs:
            print(f"chain {chain}: {len(flops)} flops, {inversions} inversions, stitched {stitched[chain]}")
        if len(flops) != stitched[chain]:
            fail(f"chain {chain} holds {len(flops)} flops, the stitch made {stitched[chain]}")
    if len(set(on_chains)) != len(on_chains) or set(on_chains) != set(scan_flops):
        fail(f"{len(set(on_chains))} flops on the chains against {len(scan_flops)} scan flops")
    print(f"scan chains: {len(scan_flops)} scan flops, all on exactly one chain")
    if spare_flops:
        print(f"scan chains: {len(spare_flops)} spare flops off the chains")

    if args.describe:
        with open(args.describe, "w") as handle:
            handle.write(f"# Written by scripts/scan_chains.py from {args.netlist}. Position 0 is next to scan_in; "
                         "inversions count from scan_in to the flop's SI pin.\n")
            handle.write("chain,scan_in,scan_out,clock,length,position,flop,inversions\n")
            for chain, (flops, _) in enumerate(chains):
                clocks = {netlist.clock_root(netlist.instances[flop][1].get("CLK", "")) for flop in flops}
                if len(clocks) != 1:
                    fail(f"chain {chain} has flops on {sorted(clocks)}")
                clock = clocks.pop()
                inversions = 0
                net = f"scan_in[{chain}]"
                for position, flop in enumerate(flops):
                    stage = [found for found in netlist.next_stage(net, chain, 0) if found[0] == flop]
                    inversions += stage[0][1]
                    handle.write(f"{chain},scan_in[{chain}],scan_out[{chain}],{clock},{len(flops)},{position},"
                                 f"{flop.lstrip(chr(92))},{inversions}\n")
                    inversions += 1
                    net = netlist.instances[flop][1]["QN"]
        print(f"scan chains: described in {args.describe}")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for chain, (flops, inversions) in enumerate(chains):
                handle.write(f"+length{chain}={len(flops)} +inversions{chain}={inversions}\n")

    # FAULTS
    changes = defaultdict(dict)
    if args.cut is not None:
        flops = chains[args.cut][0]
        middle = flops[len(flops) // 2]
        changes[middle]["SI"] = "1'b0"
        print(f"fault: chain {args.cut} cut at flop {len(flops) // 2} ({middle})")
    if args.swap:
        first, second = (int(chain) for chain in args.swap.split(","))
        heads = [chains[first][0][0], chains[second][0][0]]
        nets = [netlist.instances[head][1]["SI"] for head in heads]
        changes[heads[0]]["SI"] = nets[1]
        changes[heads[1]]["SI"] = nets[0]
        print(f"fault: scan inputs of chains {first} and {second} swapped")
    if args.reclock is not None:
        flops = chains[args.reclock][0]
        middle = flops[len(flops) // 2]
        other = "clk" if args.reclock == RING_CHAIN else "clk_ring"
        changes[middle]["CLK"] = other
        print(f"fault: flop {len(flops) // 2} of chain {args.reclock} ({middle}) clocked by {other}")
    if changes:
        if not args.output:
            fail("a fault needs --output")
        with open(args.output, "w") as handle:
            handle.write(netlist.with_pins(changes))


if __name__ == "__main__":
    main()
