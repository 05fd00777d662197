include = ["signoff/mysore_vlpi_compact.limits.toml", "signoff/mysore_vlpi_fix.power.toml", "signoff/mysore_vlpi.common.toml"]
name = "mysore_vlpi_fix"
design = "release-3.2/design.json"

[vars]
layout = "build/fix/flow/route"
netlist = "build/fix/flow/synth"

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
# As in release 3.0, with release 3.2's copy of the patched bench models.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["build/fix/tb/sram_fault_pkg.sv", "build/fix/tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/views/fakeram_256x128.lib" }
model = ["build/fix/tb/sram_fault_pkg.sv", "build/fix/tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
lib = { typical = "build/views/fakeram7_256x34.lib" }
model = ["build/fix/tb/sram_fault_pkg.sv", "build/fix/tb/fakeram7_256x34.sv"]

# HAND-OFF VIEWS
# The abstract is release 3.0's. make fix-views copies the six timing models into
# views/release-3.2.
[[rebuilt]]
committed = "views/release-3.0/mysore_vlpi.lef"
built = "build/fix/handoff/mysore_vlpi.lef"

[[rebuilt]]
committed = "views/release-3.2/*.lib"
built = "build/fix/handoff/*.lib"

# OWN CHECKS ON FAULTS
# The checks with stages behind them run with BUILT_ONLY=1, so that make remakes none of those
# stages in sign-off's copy.
[[fault]]
name = "s32_chain_cut"
build = "python3 scripts/scan_chains.py --netlist build/fix/flow/route/mysore_vlpi.v --stitch-log build/fix/flow/place/place.log --cut 4 --output build/fix/flow/route/mysore_vlpi.v"
command = "make BUILT_ONLY=1 SIM_THREADS=1 fix-scan-flush"
says = "scan_chains: chain 4: 0 scan paths leave net"
needs = ["build/fix/flow/route/mysore_vlpi.v"]

[[fault]]
name = "s32_dropped_reset"
build = "python3 scripts/drop_reset.py build/fix/rtl/out_queue.sv rd_db_valid build/fix/rtl/out_queue.sv"
command = "make BUILT_ONLY=1 SIM_THREADS=1 fix-four-state"
says = "UNKNOWN rd_db_valid"
needs = ["build/fix/flow/route/mysore_vlpi.v"]

[[fault]]
name = "s32_slvt_heavy"
build = "sed -i '/^COMPONENTS /,/^END COMPONENTS/s/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' build/fix/flow/route/mysore_vlpi.def"
command = "make BUILT_ONLY=1 fix-check-targets"
says = "TARGETS FAIL (slvt_share"
needs = ["build/fix/flow/route/mysore_vlpi.def"]

[[fault]]
name = "s32_turned_macro"
build = '''sed -i -E '0,/^( +- \S+ fakeram\S* \+ FIXED \( -?[0-9]+ -?[0-9]+ \)) F?N ;$/s//\1 S ;/' build/fix/flow/place/mysore_vlpi.def'''
command = "make BUILT_ONLY=1 fix-check-floorplan"
says = "is S, not R0 (N) or MY (FN)"
needs = ["build/fix/flow/place/mysore_vlpi.def"]

[[fault]]
name = "s32_strap_in_keepout"
build = "python3 scripts/floorplan_cases.py --def build/fix/flow/route/mysore_vlpi.def --case keepout_strap --output build/fix/flow/route/mysore_vlpi.def"
command = "make BUILT_ONLY=1 fix-check-floorplan-routed"
says = "MISS supply wire on M9 in the keep-out"
needs = ["build/fix/flow/route/mysore_vlpi.def"]

[[fault]]
name = "s32_die_outside_slot"
build = "python3 scripts/floorplan_cases.py --def build/fix/flow/route/mysore_vlpi.def --case wide_die --output build/fix/flow/route/mysore_vlpi.def"
command = "make BUILT_ONLY=1 fix-check-floorplan-routed"
says = "MISS die 230 x 134.72 um does not fit the slot"
needs = ["build/fix/flow/route/mysore_vlpi.def"]

[[fault]]
name = "s32_abstract_strap_in_keepout"
build = "python3 scripts/floorplan_cases.py --lef build/fix/handoff/mysore_vlpi.lef --case keepout_pin --output build/fix/handoff/mysore_vlpi.lef"
command = "make BUILT_ONLY=1 fix-handoff"
says = "MISS LEF: VDD has a shape on M9 in the keep-out"
needs = ["build/fix/flow/synth/mysore_vlpi.v", "build/fix/handoff/mysore_vlpi.v", "build/fix/handoff/mysore_vlpi_func_slow.lib",
         "build/fix/handoff/mysore_vlpi_func_typical.lib", "build/fix/handoff/mysore_vlpi_func_fast.lib",
         "build/fix/handoff/mysore_vlpi_shift_slow.lib", "build/fix/handoff/mysore_vlpi_shift_typical.lib",
         "build/fix/handoff/mysore_vlpi_shift_fast.lib", "build/fix/handoff/case/two_corners/mysore_vlpi_func_fast.lib"]

[[fault]]
name = "s32_record_on_free_clock"
build = "sed -i '/u_mbist[.]record_valid[$]/s/[.]CLK([^)]*)/.CLK(clk)/' build/fix/flow/route/mysore_vlpi.v"
command = "make BUILT_ONLY=1 fix-clock-gating"
says = "GATING FAIL (u_mbist.record_*)"
needs = ["build/fix/flow/route/mysore_vlpi.v"]

# The IR map reads this sign-off run's own folder, which holds no report yet while the faults run,
# so no fault item can draw it. make fix-ir-map first refuses a run folder without drop figures.

[[fault]]
name = "s32_spare_output_joined"
build = "python3 scripts/spare_cases.py --def build/fix/flow/route/mysore_vlpi.def --list build/fix/flow/place/spare_list.txt --case joined_output --output-def build/fix/flow/route/mysore_vlpi.def --output-list build/fix/spares/list_copy.txt"
command = "make BUILT_ONLY=1 fix-check-spares-routed"
says = "MISS spare_s05_1: output Y of spare_s05_1_nand2_0 drives net"
needs = ["build/fix/flow/route/mysore_vlpi.def", "build/fix/flow/place/spare_list.txt"]

[[fault]]
name = "s32_spare_moved"
build = "python3 scripts/spare_cases.py --def build/fix/flow/route/mysore_vlpi.def --list build/fix/flow/place/spare_list.txt --case moved_group --output-def build/fix/flow/route/mysore_vlpi.def --output-list build/fix/spares/list_copy.txt"
command = "make BUILT_ONLY=1 fix-check-spares-routed"
says = "MISS spare_a3: spare_a3_tiehi is at"
needs = ["build/fix/flow/route/mysore_vlpi.def", "build/fix/flow/place/spare_list.txt"]

[[fault]]
name = "s32_functional_flop_unchained"
build = "python3 scripts/floorplan_cases.py --def build/fix/flow/place/mysore_vlpi.def --case unchained_flop --output build/fix/flow/place/mysore_vlpi.def"
command = "make BUILT_ONLY=1 fix-check-floorplan"
says = "MISS 1 scan flops are on no chain"
needs = ["build/fix/flow/place/mysore_vlpi.def"]
