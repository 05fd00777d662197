include = ["signoff/mysore_vlpi_compact.limits.toml", "signoff/mysore_vlpi_banks.power.toml", "signoff/mysore_vlpi.common.toml"]
name = "mysore_vlpi_banks"
design = "release-3.4/design.json"

[vars]
layout = "build/banks/flow/route"
netlist = "build/banks/flow/synth"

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
# As in release 3.0, with release 3.4's copy of the patched bench models.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["build/banks/tb/sram_fault_pkg.sv", "build/banks/tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/views/fakeram_256x128.lib" }
model = ["build/banks/tb/sram_fault_pkg.sv", "build/banks/tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
lib = { typical = "build/views/fakeram7_256x34.lib" }
model = ["build/banks/tb/sram_fault_pkg.sv", "build/banks/tb/fakeram7_256x34.sv"]

# HAND-OFF VIEWS
# The abstract is release 3.0's. make banks-views copies the six timing models into
# views/release-3.4.
[[rebuilt]]
committed = "views/release-3.0/mysore_vlpi.lef"
built = "build/banks/handoff/mysore_vlpi.lef"

[[rebuilt]]
committed = "views/release-3.4/*.lib"
built = "build/banks/handoff/*.lib"

# OWN CHECKS ON FAULTS
# The checks with stages behind them run with BUILT_ONLY=1, so that make remakes none of those
# stages in sign-off's copy.
[[fault]]
name = "s34_chain_cut"
build = "python3 scripts/scan_chains.py --netlist build/banks/flow/route/mysore_vlpi.v --stitch-log build/banks/flow/place/place.log --cut 4 --output build/banks/flow/route/mysore_vlpi.v"
command = "make BUILT_ONLY=1 SIM_THREADS=1 banks-scan-flush"
says = "scan_chains: chain 4: 0 scan paths leave net"
needs = ["build/banks/flow/route/mysore_vlpi.v"]

[[fault]]
name = "s34_dropped_reset"
build = "python3 scripts/drop_reset.py build/banks/rtl/out_queue.sv rd_db_valid build/banks/rtl/out_queue.sv"
command = "make BUILT_ONLY=1 SIM_THREADS=1 banks-four-state"
says = "UNKNOWN rd_db_valid"
needs = ["build/banks/flow/route/mysore_vlpi.v"]

[[fault]]
name = "s34_slvt_heavy"
build = "sed -i '/^COMPONENTS /,/^END COMPONENTS/s/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' build/banks/flow/route/mysore_vlpi.def"
command = "make BUILT_ONLY=1 banks-check-targets"
says = "TARGETS FAIL (slvt_share"
needs = ["build/banks/flow/route/mysore_vlpi.def"]

[[fault]]
name = "s34_turned_macro"
build = '''sed -i -E '0,/^( +- \S+ fakeram\S* \+ FIXED \( -?[0-9]+ -?[0-9]+ \)) F?N ;$/s//\1 S ;/' build/banks/flow/place/mysore_vlpi.def'''
command = "make BUILT_ONLY=1 banks-check-floorplan"
says = "is S, not R0 (N) or MY (FN)"
needs = ["build/banks/flow/place/mysore_vlpi.def"]

[[fault]]
name = "s34_strap_in_keepout"
build = "python3 scripts/floorplan_cases.py --def build/banks/flow/route/mysore_vlpi.def --case keepout_strap --output build/banks/flow/route/mysore_vlpi.def"
command = "make BUILT_ONLY=1 banks-check-floorplan-routed"
says = "MISS supply wire on M9 in the keep-out"
needs = ["build/banks/flow/route/mysore_vlpi.def"]

[[fault]]
name = "s34_die_outside_slot"
build = "python3 scripts/floorplan_cases.py --def build/banks/flow/route/mysore_vlpi.def --case wide_die --output build/banks/flow/route/mysore_vlpi.def"
command = "make BUILT_ONLY=1 banks-check-floorplan-routed"
says = "MISS die 230 x 134.72 um does not fit the slot"
needs = ["build/banks/flow/route/mysore_vlpi.def"]

[[fault]]
name = "s34_abstract_strap_in_keepout"
build = "python3 scripts/floorplan_cases.py --lef build/banks/handoff/mysore_vlpi.lef --case keepout_pin --output build/banks/handoff/mysore_vlpi.lef"
command = "make BUILT_ONLY=1 banks-handoff"
says = "MISS LEF: VDD has a shape on M9 in the keep-out"
needs = ["build/banks/flow/synth/mysore_vlpi.v", "build/banks/handoff/mysore_vlpi.v", "build/banks/handoff/mysore_vlpi_func_slow.lib",
         "build/banks/handoff/mysore_vlpi_func_typical.lib", "build/banks/handoff/mysore_vlpi_func_fast.lib",
         "build/banks/handoff/mysore_vlpi_shift_slow.lib", "build/banks/handoff/mysore_vlpi_shift_typical.lib",
         "build/banks/handoff/mysore_vlpi_shift_fast.lib", "build/banks/handoff/case/two_corners/mysore_vlpi_func_fast.lib"]

[[fault]]
name = "s34_record_on_free_clock"
build = "sed -i '/u_mbist[.]record_valid[$]/s/[.]CLK([^)]*)/.CLK(clk)/' build/banks/flow/route/mysore_vlpi.v"
command = "make BUILT_ONLY=1 banks-clock-gating"
says = "GATING FAIL (u_mbist.record_*)"
needs = ["build/banks/flow/route/mysore_vlpi.v"]

# The IR map reads this sign-off run's own folder, which holds no report yet while the faults run,
# so no fault item can draw it. make banks-ir-map first refuses a run folder without drop figures.

[[fault]]
name = "s34_spare_output_joined"
build = "python3 scripts/spare_cases.py --def build/banks/flow/route/mysore_vlpi.def --list build/banks/flow/place/spare_list.txt --case joined_output --output-def build/banks/flow/route/mysore_vlpi.def --output-list build/banks/spares/list_copy.txt"
command = "make BUILT_ONLY=1 banks-check-spares-routed"
says = "MISS spare_s05_1: output Y of spare_s05_1_nand2_0 drives net"
needs = ["build/banks/flow/route/mysore_vlpi.def", "build/banks/flow/place/spare_list.txt"]

[[fault]]
name = "s34_spare_moved"
build = "python3 scripts/spare_cases.py --def build/banks/flow/route/mysore_vlpi.def --list build/banks/flow/place/spare_list.txt --case moved_group --output-def build/banks/flow/route/mysore_vlpi.def --output-list build/banks/spares/list_copy.txt"
command = "make BUILT_ONLY=1 banks-check-spares-routed"
says = "MISS spare_a3: spare_a3_tiehi is at"
needs = ["build/banks/flow/route/mysore_vlpi.def", "build/banks/flow/place/spare_list.txt"]

[[fault]]
name = "s34_functional_flop_unchained"
build = "python3 scripts/floorplan_cases.py --def build/banks/flow/place/mysore_vlpi.def --case unchained_flop --output build/banks/flow/place/mysore_vlpi.def"
command = "make BUILT_ONLY=1 banks-check-floorplan"
says = "MISS 1 scan flops are on no chain"
needs = ["build/banks/flow/place/mysore_vlpi.def"]
