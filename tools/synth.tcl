if {[llength $argv] != 3} { error "usage: gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR" }
lassign $argv file_list sdc_file out_dir
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES
# Slow corner, LVT and SLVT. The first library sets the units; the SRAMs come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
set flavors [expr {[info exists ::env(SYNTH_FLAVORS)] ? $::env(SYNTH_FLAVORS) : "LVT SLVT"}]
foreach vt $flavors {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty {*}$cell_libs
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x34.lib

# Every flop must have a scan twin with the same output (DFFHQN -> SDFH), so DFFHQx4 and DFFLQx4 go.
# Scan flops come in after the floorplan. The fractional-drive cells are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* ICGx*DC_* HB*}

# SOURCES
set sources {}
set include_dirs {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        foreach d [split [string trimright $dir +] +] { lappend include_dirs $d }
    } else {
        lappend sources $line
    }
}
close $channel
set include_options {}
foreach dir $include_dirs { lappend include_options -include $dir }
read_rtl -top mysore_vlpi {*}$include_options {*}$sources

# REGISTERS AND CLOCK GATES
# Keep every register of the RTL, constant and equal ones too, so that the sign-off check of the
# netlist against the RTL pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n rst_por_n rst_ring_n}
set gating_min_bits [expr {[info exists ::env(CLOCK_GATING_MIN_BITS)] ? $::env(CLOCK_GATING_MIN_BITS) : 4}]
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits $gating_min_bits

# SLVT costs more leakage per cell; the price keeps it to the paths that need it.
set_layout_estimate -figures {leak_price 0.25}

# CONSTRAINTS
# The mode files of a speed grade lie one folder below common.sdc, and sourced files are read only
# from the folders named here, so the project's constraints folder is named too.
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# SYNTHESIS
synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/stages
write_netlist $out_dir/mysore_vlpi.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_register_record $out_dir/registers.tsv

# WORST PATH BY FAMILY
# The structures that the specification names as the tightest, each by its worst endpoint.
set families {
    "event counter"                  {-to {u_regs.g_counter*/D}}
    "west inputs"                    {-from {its_*}}
    "east inputs"                    {-from {rd_virq_ready rd_db_ready}}
    "grant and same-word compare"    {-to {u_pend.u_pend_bank*.u_macro/addr_in*}}
    "priority select, first stage"   {-to {u_recount.stage_a_*/D}}
    "pending write stage"            {-from {u_pend.write_op*/CLK} -to {u_pend.u_pend_bank*.u_macro/wd_in*}}
}
set channel [open $out_dir/families.txt w]
foreach {family selection} $families {
    set options {}
    foreach {option patterns} $selection {
        set objects {}
        foreach pattern $patterns {
            set found [expr {[string first / $pattern] >= 0 ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
            if {![llength $found]} { error "families: $pattern matches nothing" }
            lappend objects {*}$found
        }
        lappend options $option $objects
    }
    report_checks {*}$options -path_count 1 -format end > $out_dir/family.txt
    set report [open $out_dir/family.txt]
    puts $channel "== $family\n[string trim [read $report]]"
    close $report
}
close $channel
file delete $out_dir/family.txt
