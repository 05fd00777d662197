include = ["signoff/mysore_vlpi_compact.limits.toml", "signoff/mysore_vlpi_compact.power.toml", "signoff/mysore_vlpi.common.toml"]
name = "mysore_vlpi_compact"
design = "release-3.0/design.json"

[vars]
layout = "build/compact/flow/route"
netlist = "build/compact/flow/synth"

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
# As in release 2.0, with the compact copy of the patched bench models.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["build/compact/tb/sram_fault_pkg.sv", "build/compact/tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/views/fakeram_256x128.lib" }
model = ["build/compact/tb/sram_fault_pkg.sv", "build/compact/tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
lib = { typical = "build/views/fakeram7_256x34.lib" }
model = ["build/compact/tb/sram_fault_pkg.sv", "build/compact/tb/fakeram7_256x34.sv"]

# HAND-OFF VIEWS
# make compact-views copies the abstract and the six timing models into views/release-3.0.
[[rebuilt]]
committed = "views/release-3.0/mysore_vlpi.lef"
built = "build/compact/handoff/mysore_vlpi.lef"

[[rebuilt]]
committed = "views/release-3.0/*.lib"
built = "build/compact/handoff/*.lib"

# OWN CHECKS ON FAULTS
# The checks with stages behind them run with BUILT_ONLY=1, so that make remakes none of those
# stages in sign-off's copy.
[[fault]]
name = "c3_chain_cut"
build = "python3 scripts/scan_chains.py --netlist build/compact/flow/route/mysore_vlpi.v --stitch-log build/compact/flow/place/place.log --cut 4 --output build/compact/flow/route/mysore_vlpi.v"
command = "make BUILT_ONLY=1 SIM_THREADS=1 compact-scan-flush"
says = "scan_chains: chain 4: 0 scan paths leave net"
needs = ["build/compact/flow/route/mysore_vlpi.v"]

[[fault]]
name = "c3_dropped_reset"
build = "python3 scripts/drop_reset.py build/compact/rtl/out_queue.sv rd_db_valid build/compact/rtl/out_queue.sv"
command = "make BUILT_ONLY=1 SIM_THREADS=1 compact-four-state"
says = "UNKNOWN rd_db_valid"
needs = ["build/compact/flow/route/mysore_vlpi.v"]

[[fault]]
name = "c3_slvt_heavy"
build = "sed -i '/^COMPONENTS /,/^END COMPONENTS/s/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' build/compact/flow/route/mysore_vlpi.def"
command = "make BUILT_ONLY=1 compact-check-targets"
says = "TARGETS FAIL (slvt_share"
needs = ["build/compact/flow/route/mysore_vlpi.def"]

[[fault]]
name = "c3_turned_macro"
build = '''sed -i -E '0,/^( +- \S+ fakeram\S* \+ FIXED \( -?[0-9]+ -?[0-9]+ \)) F?N ;$/s//\1 S ;/' build/compact/flow/place/mysore_vlpi.def'''
command = "make BUILT_ONLY=1 compact-check-floorplan"
says = "is S, not R0 (N) or MY (FN)"
needs = ["build/compact/flow/place/mysore_vlpi.def"]

[[fault]]
name = "c3_strap_in_keepout"
build = "python3 scripts/floorplan_cases.py --def build/compact/flow/route/mysore_vlpi.def --case keepout_strap --output build/compact/flow/route/mysore_vlpi.def"
command = "make BUILT_ONLY=1 compact-check-floorplan-routed"
says = "MISS supply wire on M9 in the keep-out"
needs = ["build/compact/flow/route/mysore_vlpi.def"]

[[fault]]
name = "c3_die_outside_slot"
build = "python3 scripts/floorplan_cases.py --def build/compact/flow/route/mysore_vlpi.def --case wide_die --output build/compact/flow/route/mysore_vlpi.def"
command = "make BUILT_ONLY=1 compact-check-floorplan-routed"
says = "MISS die 230 x 134.72 um does not fit the slot"
needs = ["build/compact/flow/route/mysore_vlpi.def"]

[[fault]]
name = "c3_abstract_strap_in_keepout"
build = "python3 scripts/floorplan_cases.py --lef build/compact/handoff/mysore_vlpi.lef --case keepout_pin --output build/compact/handoff/mysore_vlpi.lef"
command = "make BUILT_ONLY=1 compact-handoff"
says = "MISS LEF: VDD has a shape on M9 in the keep-out"
needs = ["build/compact/flow/synth/mysore_vlpi.v", "build/compact/handoff/mysore_vlpi.v", "build/compact/handoff/mysore_vlpi_func_slow.lib",
         "build/compact/handoff/mysore_vlpi_func_typical.lib", "build/compact/handoff/mysore_vlpi_func_fast.lib",
         "build/compact/handoff/mysore_vlpi_shift_slow.lib", "build/compact/handoff/mysore_vlpi_shift_typical.lib",
         "build/compact/handoff/mysore_vlpi_shift_fast.lib", "build/compact/handoff/case/two_corners/mysore_vlpi_func_fast.lib"]

[[fault]]
name = "c3_record_on_free_clock"
build = "sed -i '/u_mbist[.]record_valid[$]/s/[.]CLK([^)]*)/.CLK(clk)/' build/compact/flow/route/mysore_vlpi.v"
command = "make BUILT_ONLY=1 compact-clock-gating"
says = "GATING FAIL (u_mbist.record_*)"
needs = ["build/compact/flow/route/mysore_vlpi.v"]

# The IR map reads this sign-off run's own folder, which holds no report yet while the faults run,
# so no fault item can draw it. make compact-ir-map first refuses a run folder without drop figures.
