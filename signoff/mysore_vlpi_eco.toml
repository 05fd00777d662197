include = ["signoff/mysore_vlpi.limits.toml", "signoff/mysore_vlpi.power.toml", "signoff/mysore_vlpi.common.toml"]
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
