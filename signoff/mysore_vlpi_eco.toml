include = ["signoff/mysore_vlpi.limits.toml", "signoff/mysore_vlpi.power.toml", "signoff/mysore_vlpi.common.toml",
           "signoff/mysore_vlpi.modes.toml", "signoff/mysore_vlpi_eco.frozen.toml"]
design = "eco/design.json"

[vars]
layout = "build/eco/route"
netlist = "build/eco/synth"

[files]
synth = "$netlist/mysore_vlpi.v"
def = "$layout/mysore_vlpi.def"
gds = "$layout/mysore_vlpi.gds"

# SRAMs
# As in release 1.0, with the patched copy's models, which can stick bits in two macros at once.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["build/eco/tb/sram_fault_pkg.sv", "build/eco/tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/views/fakeram_256x128.lib" }
model = ["build/eco/tb/sram_fault_pkg.sv", "build/eco/tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
lib = { typical = "build/views/fakeram7_256x34.lib" }
model = ["build/eco/tb/sram_fault_pkg.sv", "build/eco/tb/fakeram7_256x34.sv"]

# FROZEN LAYOUT
[frozen]
start = "build/flow/route/mysore_vlpi.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]

# ECO TARGETS
# The patch needs 533 new logic cells in the copied input logic of the changed registers and
# their clock gates' enables (build/eco/cones.tcl), and the 41 flops of the failure record. Hold
# repair may add up to one cell for each new flop's data and scan input, so at most 574 + 82 = 656
# cells come in.
[[goal]]
figure = "cells_added"
max = 656

# The ECO rewires the nets of the new cells, the start points they read, the changed registers'
# data nets, the clock and scan_en leaves that take the new flops and the chain links, about
# 1,300 nets. The router may move up to half as many neighbours aside again, so the ceiling is
# 2,000.
[[goal]]
figure = "nets_rerouted"
max = 2000

# Every cell of release 1.0 stays where it was.
[[goal]]
figure = "cells_moved"
max = 0

# HAND-OFF VIEWS
# Pins and outline are frozen, so the ECO's abstract must equal the committed one of release 1.0.
# make eco-views copies the six timing models of the ECO's layout into views/release-1.1.
[[rebuilt]]
committed = "views/mysore_vlpi.lef"
built = "build/eco/handoff/mysore_vlpi.lef"

[[rebuilt]]
committed = "views/release-1.1/*.lib"
built = "build/eco/handoff/*.lib"

# OWN CHECKS ON FAULTS
# As for release 1.0, on the ECO's files. The checks with stages behind them run with
# BUILT_ONLY=1, so that make remakes none of those stages in sign-off's copy.
[[fault]]
name = "eco_chain_cut"
build = "python3 scripts/scan_chains.py --netlist build/eco/route/mysore_vlpi.v --stitch-log build/eco/route/stitch.log --cut 1 --output build/eco/route/mysore_vlpi.v"
command = "make BUILT_ONLY=1 SIM_THREADS=1 eco-scan-flush"
says = "scan_chains: chain 1: 0 scan paths leave net"
needs = ["build/eco/route/mysore_vlpi.v"]

[[fault]]
name = "eco_capture_overwritten"
build = "patch -s -p1 -d build/eco < tests/cases/eco/capture_overwrite.patch"
fails = "bench"
