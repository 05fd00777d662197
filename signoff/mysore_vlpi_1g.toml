include = ["signoff/mysore_vlpi_1g.limits.toml", "signoff/mysore_vlpi.power.toml", "signoff/mysore_vlpi.common.toml"]
name = "mysore_vlpi_1g"
design = "release-2.0/design.json"

[vars]
layout = "build/1g/flow/route"
netlist = "build/1g/flow/synth"

[files]
synth = "$netlist/mysore_vlpi.v"
def = "$layout/mysore_vlpi.def"
gds = "$layout/mysore_vlpi.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/release-2.0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release-2.0/shift.sdc"]

# SRAMs
# As in release 1.1, with the grade's copy of the patched bench models.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["build/1g/tb/sram_fault_pkg.sv", "build/1g/tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/views/fakeram_256x128.lib" }
model = ["build/1g/tb/sram_fault_pkg.sv", "build/1g/tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
lib = { typical = "build/views/fakeram7_256x34.lib" }
model = ["build/1g/tb/sram_fault_pkg.sv", "build/1g/tb/fakeram7_256x34.sv"]

# HAND-OFF VIEWS
# The grade takes release 1.0's place in the quadrant, so its abstract must equal release 1.0's.
# make 1g-views copies the six timing models of the grade's layout into views/release-2.0.
[[rebuilt]]
committed = "views/mysore_vlpi.lef"
built = "build/1g/handoff/mysore_vlpi.lef"

[[rebuilt]]
committed = "views/release-2.0/*.lib"
built = "build/1g/handoff/*.lib"

# OWN CHECKS ON FAULTS
# As for release 1.0, on the grade's files. The checks with stages behind them run with
# BUILT_ONLY=1, so that make remakes none of those stages in sign-off's copy.
[[fault]]
name = "g1_chain_cut"
build = "python3 scripts/scan_chains.py --netlist build/1g/flow/route/mysore_vlpi.v --stitch-log build/1g/flow/place/place.log --cut 4 --output build/1g/flow/route/mysore_vlpi.v"
command = "make BUILT_ONLY=1 SIM_THREADS=1 1g-scan-flush"
says = "scan_chains: chain 4: 0 scan paths leave net"
needs = ["build/1g/flow/route/mysore_vlpi.v"]

[[fault]]
name = "g1_dropped_reset"
build = "python3 scripts/drop_reset.py build/1g/rtl/out_queue.sv rd_db_valid build/1g/rtl/out_queue.sv"
command = "make BUILT_ONLY=1 SIM_THREADS=1 1g-four-state"
says = "UNKNOWN rd_db_valid"
needs = ["build/1g/flow/route/mysore_vlpi.v"]

[[fault]]
name = "g1_slvt_heavy"
build = "sed -i '/^COMPONENTS /,/^END COMPONENTS/s/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' build/1g/flow/route/mysore_vlpi.def"
command = "make BUILT_ONLY=1 1g-check-targets"
says = "TARGETS FAIL (slvt_share"
needs = ["build/1g/flow/route/mysore_vlpi.def"]

[[fault]]
name = "g1_turned_macro"
build = '''sed -i -E '0,/^( +- \S+ fakeram\S* \+ FIXED \( -?[0-9]+ -?[0-9]+ \)) F?N ;$/s//\1 S ;/' build/1g/flow/place/mysore_vlpi.def'''
command = "make BUILT_ONLY=1 1g-check-floorplan"
says = "is S, not R0 (N) or MY (FN)"
needs = ["build/1g/flow/place/mysore_vlpi.def"]

[[fault]]
name = "g1_abstract_missing_pin"
build = "sed -i '/^  PIN rd_db_valid$/,/^  END rd_db_valid$/d' build/1g/handoff/mysore_vlpi.lef"
command = "make BUILT_ONLY=1 1g-handoff"
says = "MISS LEF: no pin rd_db_valid"
needs = ["build/1g/flow/synth/mysore_vlpi.v", "build/1g/handoff/mysore_vlpi.v", "build/1g/handoff/mysore_vlpi_func_slow.lib",
         "build/1g/handoff/mysore_vlpi_func_typical.lib", "build/1g/handoff/mysore_vlpi_func_fast.lib",
         "build/1g/handoff/mysore_vlpi_shift_slow.lib", "build/1g/handoff/mysore_vlpi_shift_typical.lib",
         "build/1g/handoff/mysore_vlpi_shift_fast.lib", "build/1g/handoff/case/two_corners/mysore_vlpi_func_fast.lib"]

[[fault]]
name = "g1_record_on_free_clock"
build = "sed -i '/u_mbist[.]record_valid[$]/s/[.]CLK([^)]*)/.CLK(clk)/' build/1g/flow/route/mysore_vlpi.v"
command = "make BUILT_ONLY=1 1g-clock-gating"
says = "GATING FAIL (u_mbist.record_*)"
needs = ["build/1g/flow/route/mysore_vlpi.v"]

# The IR map reads this sign-off run's own folder, which holds no report yet while the faults run,
# so no fault item can draw it. make 1g-ir-map first refuses a run folder without drop figures.
