include = ["signoff/mysore_vlpi_compact.limits.toml", "signoff/mysore_vlpi_spare.power.toml", "signoff/mysore_vlpi.common.toml"]
name = "mysore_vlpi_spare_dry_run"
design = "release-3.1/design.json"

# Two spare inverters in series change no function, so the layout is proved against release
# 3.1's own synthesized netlist. make spare-dry-run-moved-cell points def_file at a bad copy.
[vars]
layout = "build/spare/dry_run"
def_file = "build/spare/dry_run/mysore_vlpi.def"
netlist = "build/spare/flow/synth"

[files]
synth = "$netlist/mysore_vlpi.v"
def = "$def_file"
gds = "$layout/mysore_vlpi.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/release-2.0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release-2.0/shift.sdc"]

# SRAMs
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["build/spare/tb/sram_fault_pkg.sv", "build/spare/tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/views/fakeram_256x128.lib" }
model = ["build/spare/tb/sram_fault_pkg.sv", "build/spare/tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
lib = { typical = "build/views/fakeram7_256x34.lib" }
model = ["build/spare/tb/sram_fault_pkg.sv", "build/spare/tb/fakeram7_256x34.sv"]

# FROZEN LAYOUT
# Every cell, fill included, stays where release 3.1 placed it. The change is wired on M1 to M3
# and their vias, so the layers from V3 up must be release 3.1's shape for shape.
[frozen]
start = "build/spare/flow/route/mysore_vlpi.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
