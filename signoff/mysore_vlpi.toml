include = ["signoff/mysore_vlpi.limits.toml", "signoff/mysore_vlpi.power.toml", "signoff/mysore_vlpi.common.toml",
           "signoff/mysore_vlpi.modes.toml"]
design = "design.json"

[vars]
layout = "build/flow/route"
netlist = "build/flow/synth"

[files]
synth = "$netlist/mysore_vlpi.v"
def = "$layout/mysore_vlpi.def"
gds = "$layout/mysore_vlpi.gds"

# SRAMs
# Their power comes from the limits' power.macro_mw, so sign-off reads copies of their Liberty
# without internal power, which make sram-views writes. The simulation models are the testbench's
# own, so that the bist run can stick a bit in one macro.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/views/fakeram_256x128.lib" }
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
lib = { typical = "build/views/fakeram7_256x34.lib" }
model = ["tb/sram_fault_pkg.sv", "tb/fakeram7_256x34.sv"]

# HAND-OFF VIEWS
# make release-views copies the abstract and the six timing models of the last make handoff here.
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

# OWN CHECKS ON FAULTS
# Each fault is planted in sign-off's copy of the build. The checks with flow stages behind them run
# with BUILT_ONLY=1, so that make remakes none of those stages in the copy. The simulations take one
# thread each, because sign-off runs the items side by side.
[[fault]]
name = "scan_chain_cut"
build = "python3 scripts/scan_chains.py --netlist build/flow/route/mysore_vlpi.v --stitch-log build/flow/place/place.log --cut 5 --output build/flow/route/mysore_vlpi.v"
command = "make BUILT_ONLY=1 SIM_THREADS=1 scan-flush"
says = "scan_chains: chain 5: 0 scan paths leave net"
needs = ["build/flow/route/mysore_vlpi.v"]

[[fault]]
name = "dropped_reset"
build = "python3 scripts/drop_reset.py rtl/out_queue.sv rd_db_valid rtl/out_queue.sv"
command = "make BUILT_ONLY=1 SIM_THREADS=1 four-state"
says = "UNKNOWN rd_db_valid"
needs = ["build/flow/route/mysore_vlpi.v"]

[[fault]]
name = "slvt_heavy"
build = "sed -i '/^COMPONENTS /,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' build/flow/route/mysore_vlpi.def"
command = "make check-targets"
says = "TARGETS FAIL (slvt_share)"
needs = ["build/flow/route/mysore_vlpi.def"]

[[fault]]
name = "turned_macro"
build = '''sed -i -E '0,/^( +- \S+ fakeram\S* \+ FIXED \( -?[0-9]+ -?[0-9]+ \)) F?N ;$/s//\1 S ;/' build/flow/place/mysore_vlpi.def'''
command = "make BUILT_ONLY=1 check-floorplan"
says = "is S, not R0 (N) or MY (FN)"
needs = ["build/flow/place/mysore_vlpi.def"]

[[fault]]
name = "wrong_layers"
build = "sed -i 's/^export MAX_ROUTING_LAYER = M7$/export MAX_ROUTING_LAYER = M9/' flow/config.mk"
command = "make BUILT_ONLY=1 check-floorplan"
says = "MISS routing layers M2..M9, not M2..M7"
needs = ["build/flow/place/mysore_vlpi.def"]

[[fault]]
name = "abstract_missing_pin"
build = "sed -i '/^  PIN rd_db_valid$/,/^  END rd_db_valid$/d' build/handoff/mysore_vlpi.lef"
command = "make BUILT_ONLY=1 handoff"
says = "MISS LEF: no pin rd_db_valid"
needs = ["build/flow/synth/mysore_vlpi.v", "build/handoff/mysore_vlpi.v", "build/handoff/mysore_vlpi_func_slow.lib",
         "build/handoff/mysore_vlpi_func_typical.lib", "build/handoff/mysore_vlpi_func_fast.lib",
         "build/handoff/mysore_vlpi_shift_slow.lib", "build/handoff/mysore_vlpi_shift_typical.lib",
         "build/handoff/mysore_vlpi_shift_fast.lib", "build/handoff/case/two_corners/mysore_vlpi_func_fast.lib"]
