#!/usr/bin/env python3
"""Bad copies of a DEF with spare groups, and of the spare stage's list, for the spare check.

joined_output  joins the output of spare_s05_1_nand2_0 to the first functional net
missing_cell   removes spare_b2_xnor2
moved_group    moves every cell of group a3 east by 56 sites
no_column      removes the five groups of channel B, from the DEF and from the list
"""
import argparse
import os
import re
import sys

SITE = 54


def count_section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    count = len(re.findall(r"^\s*- ", match.group(2), re.M))
    return text[:match.start()] + f"{name} {count} ;" + text[match.start() + len(f"{name} {match.group(1)} ;"):]


def remove_cells(text, pattern):
    removed = len(re.findall(rf"^\s*- {pattern} .*?;\n", text, re.M))
    text = re.sub(rf"^\s*- {pattern} [^\n]*;\n", "", text, flags=re.M)
    text = re.sub(rf"\( {pattern} \S+ \) ?", "", text)
    text = re.sub(rf"^\s*- {pattern}_tie_(high|low)\s*;?\n", "", text, flags=re.M)
    return text, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--case", required=True, choices=["joined_output", "missing_cell", "moved_group", "no_column"])
    parser.add_argument("--output-def", required=True)
    parser.add_argument("--output-list", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    with open(args.list) as handle:
        listed = handle.readlines()

    if args.case == "joined_output":
        nets = re.search(r"^NETS \d+ ;\n", text, re.M)
        first = re.compile(r"^(\s*- (?!spare_)\S+ \( \S+ \S+ \))", re.M).search(text, nets.end())
        if not first:
            sys.exit("spare_cases: no functional net")
        text = text[:first.end()] + " ( spare_s05_1_nand2_0 Y )" + text[first.end():]
    elif args.case == "missing_cell":
        text, removed = remove_cells(text, r"spare_b2_xnor2")
        if removed != 1:
            sys.exit("spare_cases: spare_b2_xnor2 not found")
    elif args.case == "moved_group":
        def move(match):
            return f"{match.group(1)}( {int(match.group(2)) + 56 * SITE} {match.group(3)} )"
        text, moved = re.subn(r"^(\s*- spare_a3_\S+ \S+ \+ FIXED )\( (-?\d+) (-?\d+) \)", move, text, flags=re.M)
        if moved != 15:
            sys.exit(f"spare_cases: moved {moved} cells of group a3, not 15")
    else:
        text, removed = remove_cells(text, r"spare_b[0-9]_\S+")
        text = re.sub(r"^\s*- spare_b[0-9]_tie_(high|low)\b[^;]*;\n", "", text, flags=re.M)
        if removed != 75:
            sys.exit(f"spare_cases: removed {removed} cells of channel B, not 75")
        listed = [line for line in listed if not line.startswith("spare_b")]

    text = count_section(count_section(text, "COMPONENTS"), "NETS")
    # Sign-off's fault items write the copies before any spare check has made its folder.
    for output in (args.output_def, args.output_list):
        os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(args.output_def, "w") as handle:
        handle.write(text)
    with open(args.output_list, "w") as handle:
        handle.writelines(listed)


if __name__ == "__main__":
    main()
