#!/usr/bin/env python3
"""Bad copies of a placed DEF, or of the abstract, for the checks of the compact outline."""
import argparse
import re
import sys


def wide_die(text):
    # The plan review's outline that meets the area goal but not the slot: 230.0 x 134.72 um.
    return re.subn(r"^DIEAREA .*$", "DIEAREA ( 0 0 ) ( 230000 134720 ) ;", text, count=1, flags=re.M)


def keepout_strap(text):
    # One VDD strap on M9 through the keep-out, as a grid extended to the boundary would draw it.
    die = re.search(r"^DIEAREA\s*\(\s*0\s+0\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", text, re.M)
    x, top = int(die.group(1)) - 10000, int(die.group(2))
    line = f"\n    NEW M9 2000 + SHAPE STRIPE ( {x} {top - 20000} ) ( {x} {top} )"
    return re.subn(r"(^SPECIALNETS \d+ ;.*?^\s*- VDD .*?\+ ROUTED [^\n]*)", lambda match: match.group(1) + line,
                   text, count=1, flags=re.S | re.M)


def keepout_wire(text):
    # One signal net routed on M3 through the keep-out, 10 um in from its corner.
    die = re.search(r"^DIEAREA\s*\(\s*0\s+0\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", text, re.M)
    x, y = int(die.group(1)) - 10000, int(die.group(2)) - 10000
    line = f"\n      NEW M3 ( {x - 2000} {y} ) ( {x + 2000} {y} )"
    return re.subn(r"(^NETS \d+ ;.*?\+ ROUTED [^\n]*)", lambda match: match.group(1) + line, text, count=1, flags=re.S | re.M)


def swapped_pins(text):
    # The places of the two westmost pins on the south edge traded.
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    places = []
    for match in re.finditer(r"-\s+(\S+)\s+\+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*;", pins.group(1), re.S):
        if match.group(1).startswith("axi_"):
            places.append((int(match.group(2)), match))
    if len(places) < 2:
        return text, 0
    places.sort(key=lambda item: item[0])
    first, second = places[0][1], places[1][1]

    def moved(match, other):
        return match.group(0).replace(f"( {match.group(2)} {match.group(3)} )", f"( {other.group(2)} {other.group(3)} )")

    body = pins.group(1)
    body = body.replace(first.group(0), "\0FIRST\0").replace(second.group(0), moved(second, first))
    body = body.replace("\0FIRST\0", moved(first, second))
    return text[:pins.start(1)] + body + text[pins.end(1):], 1


def keepout_pin(text):
    # A VDD strap of the abstract run on through the keep-out on M9.
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    rect = f"\n        RECT {width - 10:.3f} {height - 20:.3f} {width - 8:.3f} {height:.3f} ;"
    return re.subn(r"(^  PIN VDD\n.*?^\s+LAYER M9 ;)", lambda match: match.group(1) + rect, text, count=1, flags=re.S | re.M)


def unchained_flop(text):
    # A functional scan flop taken out of its chain: its successor's SI moves to its own SI net,
    # and its SI is left open. The first flop whose QN feeds exactly one SI is taken.
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    body = nets.group(1)
    entries = re.split(r"(?=^\s*- )", body, flags=re.M)
    pin_net = {}
    for index, entry in enumerate(entries):
        head = entry.split("+", 1)[0]
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pin_net[(component, pin)] = index
    for (component, pin), index in pin_net.items():
        if pin != "QN" or component.startswith("spare_") or (component, "SI") not in pin_net:
            continue
        head = entries[index].split("+", 1)[0]
        successors = [name for name, load in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if load == "SI"]
        if len(successors) != 1:
            continue
        before = pin_net[(component, "SI")]
        successor = successors[0]
        escaped = re.escape(component)
        entries[before] = re.sub(rf"\( {escaped} SI \)", f"( {successor} SI )", entries[before], count=1)
        entries[index] = re.sub(rf"\( {re.escape(successor)} SI \)", "", entries[index], count=1)
        return text[:nets.start(1)] + "".join(entries) + text[nets.end(1):], 1
    return text, 0


CASES = {"unchained_flop": unchained_flop, "wide_die": wide_die, "keepout_strap": keepout_strap, "keepout_wire": keepout_wire, "swapped_pins": swapped_pins, "keepout_pin": keepout_pin}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", dest="lef_file")
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    source = args.lef_file if args.case == "keepout_pin" else args.def_file
    if not source:
        parser.error(f"the case {args.case} needs --{'lef' if args.case == 'keepout_pin' else 'def'}")
    with open(source) as handle:
        text = handle.read()
    text, count = CASES[args.case](text)
    if count != 1:
        print(f"floorplan_cases: {args.case} found nothing to change in {source}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
