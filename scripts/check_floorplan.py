#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# TARGETS
TARGET_UTILIZATION = 53.0
# The outline is set at 53% from synthesis. By placement, scan flops, taps, the scan-enable tree
# and port buffers add 3 to 4 points, and RTL changes before freeze move it by about a point
# either way. Beyond 5 points the outline no longer fits the design and must be set again.
UTILIZATION_TOLERANCE = 5.0
KEEPOUT_SIZE = 25.0
BAND_DEPTH = 84.096
ROUTING_LAYERS = ("M2", "M7")
CLOCK_CHAINS = 7
# Chains 0 to 6 share the clk flops; each may differ from their mean by this share.
CHAIN_SPREAD = 0.05

PIN_SIDES = [
    (r"its_|clk$|rst_n$|rst_por_n$", "west", {"M4", "M6"}),
    (r"rd_", "east", {"M4", "M6"}),
    (r"axi_", "south", {"M5", "M7"}),
    (r"ring_|clk_ring$|rst_ring_n$|scan_|test_", "north", {"M5", "M7"}),
]
SRAMS = {
    "fakeram_256x64": ["vpeway0", "vpeway1", "pendbank0", "pendbank1", "pendbank2", "pendbank3"],
    "fakeram_256x128": ["cfgbank0", "cfgbank1", "cfgbank2", "cfgbank3"],
    "fakeram7_256x34": ["cfgtag"],
}


class Design:
    """The parts of a DEF that the checks need, in microns."""

    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = {}          # name -> (master, x, y, orient, status)
        self.pins = {}                # name -> (layer, x, y)
        self.blockages = []           # (layer or PLACEMENT, llx, lly, urx, ury)
        self.special = []             # (layer, llx, lly, urx, ury) of supply wires
        self.nets = {}                # name -> [(component or PIN, pin)]
        self.wiring = []              # (layer, net, llx, lly, urx, ury) of routed signal wires
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        self.units = int(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())
        for name, body in self.sections(text):
            getattr(self, "read_" + name.lower())(body)

    @staticmethod
    def sections(text):
        for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
            if match:
                yield name, match.group(1)

    def micron(self, value):
        return int(value) / self.units

    def read_components(self, body):
        for item in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                              item, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, self.micron(x), self.micron(y), orient, status)
            elif re.search(r"-\s+\S+\s+\S+", item):
                name, master = re.search(r"-\s+(\S+)\s+(\S+)", item).groups()
                self.components[unescape(name)] = (master, None, None, None, "UNPLACED")

    def read_pins(self, body):
        for item in re.split(r"\n\s*-\s+", "\n" + body):
            name = item.split()[0] if item.split() else None
            layer = re.search(r"LAYER\s+(\S+)", item)
            place = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if name and layer and place:
                self.pins[name] = (layer.group(1), self.micron(place.group(1)), self.micron(place.group(2)))

    def read_blockages(self, body):
        for item in body.split(";"):
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if not rect:
                continue
            layer = re.search(r"LAYER\s+(\S+)", item)
            kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in item else None)
            if kind:
                self.blockages.append((kind,) + tuple(self.micron(value) for value in rect.groups()))

    def read_specialnets(self, body):
        pattern = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s*"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
        for layer, width, x1, y1, x2, y2 in pattern.findall(body):
            half = int(width) / 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if box[0] == box[2]:
                box = (box[0] - half, box[1], box[2] + half, box[3])
            else:
                box = (box[0], box[1] - half, box[2], box[3] + half)
            self.special.append((layer,) + tuple(value / self.units for value in box))

    def read_nets(self, body):
        for item in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)", item)
            if match:
                routed = re.search(r"\+\s+ROUTED\b", item)
                head = item[:routed.start()] if routed else item
                self.nets[unescape(match.group(1))] = [
                    (unescape(component), pin) for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                if routed:
                    self.read_wiring(unescape(match.group(1)), item[routed.start():])

    def read_wiring(self, net, text):
        # Each ROUTED or NEW piece: a layer and its points, where * repeats the last coordinate.
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+((?:[^N]|N(?!EW))*)", text):
            x = y = None
            box = None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", points):
                x = x if px == "*" else self.micron(px)
                y = y if py == "*" else self.micron(py)
                box = (x, y, x, y) if box is None else (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
            if box is not None:
                self.wiring.append((layer, net) + box)


def unescape(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(a, b):
    return a[0] <= b[0] + 1e-3 and a[1] <= b[1] + 1e-3 and a[2] >= b[2] - 1e-3 and a[3] >= b[3] - 1e-3


def read_settings(path, settings=None):
    # Included files are read in place, from the project's root, and later settings win.
    settings = {} if settings is None else settings
    with open(path) as handle:
        for line in handle:
            include = re.match(r"\s*include\s+(\S+)\s*$", line)
            if include:
                read_settings(include.group(1), settings)
                continue
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_abstract_pins(path):
    """Signal pins of an abstract: name -> (layer, x, y) at the centre of the first shape."""
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        if "USE SIGNAL" not in body:
            continue
        layer = re.search(r"LAYER (\S+) ;", body)
        rect = re.search(r"RECT (\S+) (\S+) (\S+) (\S+) ;", body)
        if not layer or not rect:
            raise ValueError(f"{path}: pin {name} has no shape")
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        pins[name] = (layer.group(1), (x1 + x2) / 2, (y1 + y2) / 2)
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return (0.0, 0.0, float(size.group(1)), float(size.group(2))), pins


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def normalized_path(name):
    parts = []
    for part in re.split(r"[./]", name.lower()):
        part = re.sub(r"^(u|g|gen)_", "", part)
        parts.append(re.sub(r"[^a-z0-9]", "", part))
    return "".join(parts)


class Checker:
    def __init__(self, design, settings, sizes):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.misses = []
        self.notes = []

    def miss(self, text):
        self.misses.append(text)

    def core(self):
        values = [float(value) for value in self.settings.get("CORE_AREA", "").split()]
        if len(values) != 4:
            raise ValueError("CORE_AREA is not set in the settings")
        return tuple(values)

    def keepout(self):
        die = self.design.die
        return (die[2] - KEEPOUT_SIZE, die[3] - KEEPOUT_SIZE, die[2], die[3])

    def keepout_layers(self):
        return self.settings.get("KEEPOUT_LAYERS", " ".join(f"M{level}" for level in range(1, 8))).split()

    def check_settings(self):
        low = self.settings.get("MIN_ROUTING_LAYER")
        high = self.settings.get("MAX_ROUTING_LAYER")
        if (low, high) != ROUTING_LAYERS:
            self.miss(f"routing layers {low}..{high}, not {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]}")
        for name, value in (("KEEPOUT_SIZE", KEEPOUT_SIZE), ("MACRO_BAND_DEPTH", BAND_DEPTH)):
            if float(self.settings.get(name, "nan")) != value:
                self.miss(f"{name} is {self.settings.get(name)}, not {value:g}")
        die = [float(value) for value in self.settings.get("DIE_AREA", "").split()]
        if len(die) != 4 or any(abs(a - b) > 1e-3 for a, b in zip(die, self.design.die)):
            self.miss(f"DIE_AREA {die} differs from the DEF's {list(self.design.die)}")

    def check_slot(self):
        # The quadrant's slot, long sides north and south.
        slot = [float(value) for value in self.settings["SLOT_SIZE"].split()]
        die = self.design.die
        width, height = die[2] - die[0], die[3] - die[1]
        self.notes.append(f"die {width:g} x {height:g} um ({width * height:.0f} um2) in a slot of {slot[0]:g} x {slot[1]:g} um")
        if width > slot[0] + 1e-6 or height > slot[1] + 1e-6:
            self.miss(f"die {width:g} x {height:g} um does not fit the slot of {slot[0]:g} x {slot[1]:g} um")
        if width <= height:
            self.miss(f"die {width:g} x {height:g} um has its long sides east and west")

    def check_utilization(self):
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        for name, (master, *_rest) in self.design.components.items():
            if master not in self.sizes:
                self.miss(f"{name}: no LEF size for {master}")
                continue
            width, height = self.sizes[master]
            used += width * height
        utilization = 100.0 * used / core_area
        target = float(self.settings.get("PLACED_UTILIZATION", TARGET_UTILIZATION))
        tolerance = float(self.settings.get("UTILIZATION_TOLERANCE", UTILIZATION_TOLERANCE))
        self.notes.append(f"utilization {utilization:.1f}% of a {core_area:.0f} um2 core")
        if abs(utilization - target) > tolerance:
            self.miss(f"utilization {utilization:.1f}%, outside {target:g} +/- {tolerance:g}%")

    def check_keepout(self):
        keepout = self.keepout()
        kinds = {"PLACEMENT"} | set(self.keepout_layers())
        for kind in sorted(kinds):
            if not any(block[0] == kind and covers(block[1:], keepout) for block in self.design.blockages):
                self.miss(f"keep-out has no {kind.lower()} blockage")
        for name, (master, x, y, _orient, _status) in self.design.components.items():
            if x is None or master not in self.sizes:
                continue
            width, height = self.sizes[master]
            if overlaps((x, y, x + width, y + height), keepout):
                self.miss(f"{name} ({master}) stands in the keep-out")
        for layer, *box in self.design.special:
            if layer in kinds and overlaps(box, keepout):
                self.miss(f"supply wire on {layer} in the keep-out at {box}")
                break
        for layer, net, *box in self.design.wiring:
            if layer in kinds and overlaps(box, keepout):
                self.miss(f"net {net} is routed on {layer} in the keep-out at {box}")
                break

    def check_pins(self):
        die = self.design.die
        keepout = self.keepout()
        sides = {"west": lambda x, y: abs(x - die[0]) < 0.5, "east": lambda x, y: abs(x - die[2]) < 0.5,
                 "south": lambda x, y: abs(y - die[1]) < 0.5, "north": lambda x, y: abs(y - die[3]) < 0.5}
        for name, (layer, x, y) in sorted(self.design.pins.items()):
            if name in ("VDD", "VSS"):
                continue
            rule = next((rule for rule in PIN_SIDES if re.match(rule[0], name)), None)
            if rule is None:
                self.miss(f"pin {name} has no side")
                continue
            _pattern, side, layers = rule
            if not sides[side](x, y):
                self.miss(f"pin {name} at ({x:g}, {y:g}) is not on the {side} edge")
            if layer not in layers:
                self.miss(f"pin {name} is on {layer}, not {'/'.join(sorted(layers))}")
            if keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]:
                self.miss(f"pin {name} is in the keep-out")

    def check_pin_order(self):
        # Along each edge, west to east or south to north, the pins come in the reference's order.
        reference_die, reference = read_abstract_pins(self.settings["PIN_ORDER_REFERENCE"])

        def edges(die, pins):
            found = defaultdict(list)
            for name, (_layer, x, y) in pins.items():
                if name in ("VDD", "VSS"):
                    continue
                if abs(x - die[0]) < 0.5:
                    found["west"].append((y, name))
                elif abs(x - die[2]) < 0.5:
                    found["east"].append((y, name))
                elif abs(y - die[1]) < 0.5:
                    found["south"].append((x, name))
                else:
                    found["north"].append((x, name))
            return {edge: [name for _along, name in sorted(pins)] for edge, pins in found.items()}

        wanted = edges(reference_die, reference)
        placed = edges(self.design.die, self.design.pins)
        for edge in ("west", "east", "south", "north"):
            order, expected = placed.get(edge, []), wanted.get(edge, [])
            if order == expected:
                continue
            first = next((index for index, (a, b) in enumerate(zip(order, expected)) if a != b), min(len(order), len(expected)))
            self.miss(f"pins on the {edge} edge leave the reference order at place {first} "
                      f"({order[first] if first < len(order) else 'none'} where the reference has "
                      f"{expected[first] if first < len(expected) else 'none'})")
        self.notes.append("pin order " + ", ".join(f"{edge} {len(placed.get(edge, []))}" for edge in ("west", "east", "south", "north"))
                          + f" as in {self.settings['PIN_ORDER_REFERENCE']}")

    def check_macros(self):
        core = self.core()
        band = (core[0], core[3] - BAND_DEPTH, core[2], core[3])
        found = defaultdict(list)
        for name, (master, x, y, orient, status) in self.design.components.items():
            if master not in SRAMS and not master.startswith("fakeram"):
                continue
            if master not in SRAMS:
                self.miss(f"{name}: unexpected SRAM {master}")
                continue
            path = normalized_path(name)
            roles = [role for role in SRAMS[master] if role in path]
            if len(roles) != 1:
                self.miss(f"{name}: {len(roles)} roles of {master} in its path")
            found[master].extend(roles)
            if x is None:
                self.miss(f"{name} is not placed")
                continue
            if orient not in ("N", "FN"):
                self.miss(f"{name} is {orient}, not R0 (N) or MY (FN)")
            width, height = self.sizes[master]
            if not covers(band, (x, y, x + width, y + height)):
                self.miss(f"{name} lies outside the north band")
            if status != "FIXED":
                self.miss(f"{name} is {status}, not FIXED")
        for master, roles in SRAMS.items():
            if sorted(found[master]) != sorted(roles):
                self.miss(f"{master}: found {sorted(found[master])}, expected {sorted(roles)}")

    def check_chains(self):
        design = self.design
        driver = {}
        loads = defaultdict(list)
        pin_of = {}
        for net, connections in design.nets.items():
            for component, pin in connections:
                pin_of[(component, pin)] = net
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        loads[net].append(("PIN", pin))
                    else:
                        driver[net] = ("PIN", pin)
                    continue
                if pin in ("Y", "QN", "Q", "GCLK"):
                    driver[net] = (component, pin)
                else:
                    loads[net].append((component, pin))

        def master_of(component):
            return design.components.get(component, ("",))[0]

        def source(net, through_gates=True):
            seen = 0
            while net in driver and seen < 64:
                component, pin = driver[net]
                if component == "PIN":
                    return pin
                master = master_of(component)
                if re.match(r"(BUF|INV|HB|AND2)", master):
                    net = pin_of.get((component, "A"))
                elif through_gates and master.startswith("ICG"):
                    net = pin_of.get((component, "CLK"))
                else:
                    return component
                seen += 1
            return None

        def sinks(net):
            found = []
            for component, pin in loads.get(net, []):
                if component != "PIN" and re.match(r"(BUF|INV|HB)", master_of(component)):
                    found.extend(sinks(pin_of.get((component, "Y"))))
                elif component != "PIN" and pin == "A" and master_of(component).startswith("AND2"):
                    found.extend(sinks(pin_of.get((component, "Y"))))
                else:
                    found.append((component, pin))
            return found

        # Unused spare flops stay off the chains, and are counted apart by name.
        scan_flops = {name for name, data in design.components.items() if re.match(r"SDF[HL]x", data[0])}
        spare_flops = {name for name in scan_flops if name.startswith("spare_")}
        scan_flops -= spare_flops
        if not scan_flops:
            self.miss("no scan flops: the design is not stitched")
            return
        chains = []
        reached = set()
        for chain in range(CLOCK_CHAINS + 1):
            net = pin_of.get(("PIN", f"scan_in[{chain}]"))
            flops = []
            while net is not None:
                nexts = [component for component, pin in sinks(net) if pin == "SI"]
                if len(nexts) != 1:
                    break
                flop = nexts[0]
                if flop in reached:
                    self.miss(f"chain {chain} loops at {flop}")
                    break
                reached.add(flop)
                flops.append(flop)
                net = pin_of.get((flop, "QN"))
            if not flops:
                self.miss(f"chain {chain}: scan_in[{chain}] reaches no scan flop")
                chains.append([])
                continue
            if source(pin_of.get(("PIN", f"scan_out[{chain}]")), through_gates=False) != flops[-1]:
                self.miss(f"chain {chain}: scan_out[{chain}] is not driven by its last flop {flops[-1]}")
            chains.append(flops)
        if scan_flops - reached:
            self.miss(f"{len(scan_flops - reached)} scan flops are on no chain")
        if spare_flops:
            self.notes.append(f"{len(spare_flops - reached)} spare flops off the chains, {len(spare_flops & reached)} on them")
        clocks = {}
        for flop in scan_flops | (spare_flops & reached):
            clocks[flop] = source(pin_of.get((flop, "CLK")))
        for chain, flops in enumerate(chains):
            expected = "clk" if chain < CLOCK_CHAINS else "clk_ring"
            others = sorted({clocks[flop] for flop in flops} - {expected}, key=str)
            if others:
                self.miss(f"chain {chain} mixes {expected} with {others}")
            if flops:
                last = flops[-1]
                launcher = source(pin_of.get((last, "D")), through_gates=False)
                if launcher in clocks and clocks[launcher] != clocks[last]:
                    self.miss(f"chain {chain} ends on the synchronizer first stage {last}")
        lengths = [len(flops) for flops in chains[:CLOCK_CHAINS]]
        mean = sum(lengths) / len(lengths)
        if mean and max(abs(length - mean) for length in lengths) > CHAIN_SPREAD * mean:
            self.miss(f"clk chains are uneven: {lengths}")
        self.notes.append(f"chains {[len(flops) for flops in chains]}")

    def run(self, routed):
        checks = [self.check_settings, self.check_keepout, self.check_pins, self.check_macros, self.check_chains]
        if "SLOT_SIZE" in self.settings:
            checks.insert(1, self.check_slot)
        if "PIN_ORDER_REFERENCE" in self.settings:
            checks.insert(-2, self.check_pin_order)
        if routed:
            self.notes.append("utilization not judged: the target holds for the placed floorplan, and a routed DEF "
                              "holds fill, decap and the cells of later stages")
        else:
            checks.insert(1, self.check_utilization)
        for check in checks:
            check()
        return not self.misses


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--routed", action="store_true", help="a routed DEF that keeps the placed floorplan, such as an ECO's")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()
    try:
        design = Design(args.def_file)
        settings = read_settings(args.config)
        sizes = read_sizes(args.lef_dir)
        if not sizes:
            raise ValueError(f"no LEF sizes in {args.lef_dir}")
        checker = Checker(design, settings, sizes)
        passed = checker.run(args.routed)
    except Exception as error:
        # A check that can't run fails too, with its own exit code.
        print(f"check_floorplan: {type(error).__name__}: {error}", file=sys.stderr)
        return 2
    for note in checker.notes:
        print(f"note: {note}")
    for miss in checker.misses:
        print(f"MISS {miss}")
    print("FLOORPLAN PASS" if passed else f"FLOORPLAN FAIL ({len(checker.misses)} misses)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
