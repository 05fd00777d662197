include = ["signoff/mysore_vlpi.limits.toml", "signoff/mysore_vlpi.power.toml", "signoff/mysore_vlpi.common.toml",
           "signoff/mysore_vlpi.modes.toml"]
design = "eco/design.json"

[vars]
layout = "build/vt/route"
netlist = "build/eco/synth"

# The function is release 1.1's, so equivalence proves the swapped layout against the same
# resynthesized netlist of the patched RTL.
[files]
synth = "$netlist/mysore_vlpi.v"
def = "$layout/mysore_vlpi.def"
gds = "$layout/mysore_vlpi.gds"

# SRAMs
# As in release 1.1.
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
# A swap changes only the implant of a cell. Everything else of release 1.1's routed layout
# stays: every cell in its place with its function, the clock tree, and every wire and via.
[frozen]
start = "build/eco/route/mysore_vlpi.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8",
          "M9", "V9", "Pad"]

# SWAP TARGETS
# Half of release 1.1's leakage at TT, 1.5847 mW in its sign-off (run signoff-06). The SRAMs'
# own Liberty leakage is 1.418 mW of that, so no swap of standard cells can reach this goal.
[[goal]]
figure = "leakage_power_mw"
max = 0.7923

# The swap may not cost power elsewhere: at most release 1.1's 33.822 mW (run signoff-06).
[[goal]]
figure = "power_mw"
max = 33.822

# The guard band of 5% of the period at SS, in both modes, and no hold slack lower than release
# 1.1's +4.8 ps at FF.
[[goal]]
figure = "setup_slack_ns"
min = 0.0625

[[goal]]
figure = "hold_slack_ns"
min = 0.0048

# No cell comes in, goes or moves, and no net is routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Release 1.1 holds 45,866 cells that may be swapped (43,574 logic and 2,292 hold cells outside
# the port cones); the clock tree, the flops, the port cones, SRAMs, taps and fill stay.
[[goal]]
figure = "cells_resized"
max = 45866

# HAND-OFF VIEWS
# Pins and outline are frozen, so the abstract must equal release 1.0's. make vt-views copies the
# six timing models of the swapped layout into views/release-1.2.
[[rebuilt]]
committed = "views/mysore_vlpi.lef"
built = "build/vt/handoff/mysore_vlpi.lef"

[[rebuilt]]
committed = "views/release-1.2/*.lib"
built = "build/vt/handoff/*.lib"

# OWN CHECKS ON FAULTS
# As for release 1.1, on the swapped layout's files.
[[fault]]
name = "vt_chain_cut"
build = "python3 scripts/scan_chains.py --netlist build/vt/route/mysore_vlpi.v --stitch-log build/eco/route/stitch.log --cut 2 --output build/vt/route/mysore_vlpi.v"
command = "make BUILT_ONLY=1 SIM_THREADS=1 vt-scan-flush"
says = "scan_chains: chain 2: 0 scan paths leave net"
needs = ["build/vt/route/mysore_vlpi.v"]

[[fault]]
name = "vt_slvt_heavy"
build = "sed -i '/^COMPONENTS /,/^END COMPONENTS/s/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' build/vt/route/mysore_vlpi.def"
command = "make BUILT_ONLY=1 vt-check-targets"
says = "TARGETS FAIL (slvt_share)"
needs = ["build/vt/route/mysore_vlpi.def"]
