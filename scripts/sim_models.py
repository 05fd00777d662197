#!/usr/bin/env python3
import argparse
import os
import re
import sys

# KIT MODELS
# The kit has behavioural cells for RVT alone, so they are copied under the LVT and SLVT names too.
STDCELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
# The fakeram models OR a write into the old word, so the copies store the written word instead.
SRAMS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x34"]
THRESHOLDS = ["R", "L", "SL"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
OR_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
PLAIN_WRITE = "mem[addr_in] <= wd_in;"


def fail(message):
    sys.exit(f"sim_models: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def cell_models(stdcell_dir):
    text = "".join(read(os.path.join(stdcell_dir, name)) + "\n" for name in STDCELL_FILES)
    # UDPs are shared, and their ifdef guards keep a second copy out.
    return "".join(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") for vt in THRESHOLDS)


def sram_models(verilog_dir):
    parts = []
    for name in SRAMS:
        text = read(os.path.join(verilog_dir, f"{name}.v"))
        if text.count(OR_WRITE) != 1:
            fail(f"{name}.v: the write statement is not the one expected")
        parts.append(text.replace(OR_WRITE, PLAIN_WRITE))
    return "\n".join(parts)


def module_names(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))


def netlist_masters(path):
    masters = set()
    instance = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.MULTILINE)
    for match in instance.finditer(read(path)):
        if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="the kit's platform folder in the flow")
    parser.add_argument("--output", required=True, help="folder for the models")
    parser.add_argument("--netlist", action="append", default=[], help="a netlist whose cells must all have a model")
    args = parser.parse_args()

    cells = cell_models(os.path.join(args.platform, "verilog", "stdcell"))
    srams = sram_models(os.path.join(args.platform, "verilog"))
    known = module_names(cells) | module_names(srams)

    # PHYSICAL CELLS
    # Taps, fillers and decaps carry no logic, but a routed netlist lists them.
    physical = set()
    for netlist in args.netlist:
        for master in sorted(netlist_masters(netlist) - known):
            if PHYSICAL.match(master):
                physical.add(master)
            elif master != "mysore_vlpi":
                fail(f"{netlist}: no model for {master}")
    empty = "".join(f"module {name};\nendmodule\n" for name in sorted(physical))

    os.makedirs(args.output, exist_ok=True)
    outputs = {"cells.v": cells + empty, "srams.v": srams}
    for name, text in outputs.items():
        with open(os.path.join(args.output, name), "w") as handle:
            handle.write(text)
    print(f"sim_models: {len(known)} modules, {len(physical)} physical cells, in {args.output}")


if __name__ == "__main__":
    main()
