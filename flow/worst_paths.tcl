source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
source $::env(LAYER_PARASITICS_FILE)

# One corner a session, as sign-off loads them: setup at the slow corner, hold at the fast one.
set mode $::env(MODE)
set corner $::env(CORNERS)
switch -- $corner {
    slow { set delay max; set check setup }
    fast { set delay min; set check hold }
    default { error "worst paths: load the slow or the fast corner alone, not '$corner'" }
}

# PARASITICS AND CONSTRAINTS
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# OBJECTS BY NAME
# A pattern with a slash names pins, one without names ports. A pattern that matches nothing
# stops the report, so that a renamed register cannot leave a risk silently unreported.
proc match_patterns {patterns} {
    set objects {}
    set counts {}
    foreach pattern $patterns {
        if {[string first / $pattern] >= 0} {
            set found [get_pins -quiet $pattern]
        } else {
            set found [get_ports -quiet $pattern]
        }
        if {![llength $found]} { error "worst paths: pattern $pattern matches no pin or port" }
        lappend objects {*}$found
        lappend counts "$pattern ([llength $found])"
    }
    return [list $objects [join $counts ", "]]
}

# The guard must first be seen to refuse a register that the RTL does not have.
if {![catch {match_patterns {u_pend.no_such_register*/D}} refusal]} {
    error "worst paths: the pattern guard passed a register that does not exist"
}
puts "pattern guard: $refusal"

# PATH BREAKDOWN
# Times in ps. The launch is the clock's arrival at the launching register or SRAM, or the
# external arrival at an input port. Skew is the capture clock's arrival less the launch clock's.
# The uncertainty is what remains of the slack once the other parts are known, so a figure other
# than the constraints' own shows a breakdown that does not add up.
proc path_breakdown {path_end} {
    set ps 1e12
    set start [get_property $path_end startpoint]
    set points [get_property $path_end points]
    set first [get_property [lindex $points 0] arrival]

    if {[get_property $start is_port]} {
        set launch_kind port
        set launch $first
        set arcs {}
    } else {
        set launch_kind clock
        set instance [get_cells -of_objects $start]
        set clock_pin [get_pins -of_objects $instance -filter "is_register_clock==1"]
        if {[llength $clock_pin] != 1} {
            error "worst paths: no single clock pin on [get_full_name $instance]"
        }
        set rise [expr {$::delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
        set launch [get_property $clock_pin $rise]
        set master [get_property [get_property $instance liberty_cell] name]
        set to_output [expr {$first - $launch}]
        set arcs [list [list $to_output "$master [get_full_name $instance] clock to output" cell]]
    }

    set previous $first
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous}]
        set previous $arrival
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set instance [get_cells -of_objects $pin]
            set master [get_property [get_property $instance liberty_cell] name]
            lappend arcs [list $step "$master [get_full_name $instance]" cell]
        } else {
            lappend arcs [list $step "wire to [get_full_name $pin]" wire]
        }
    }

    set cell 0.0
    set wire 0.0
    set stages 0
    foreach arc $arcs {
        lassign $arc step name kind
        if {$kind eq "cell"} {
            set cell [expr {$cell + $step}]
            incr stages
        } else {
            set wire [expr {$wire + $step}]
        }
    }
    set largest {}
    foreach arc [lrange [lsort -real -decreasing -index 0 $arcs] 0 2] {
        lappend largest [format "%s %.1f" [lindex $arc 1] [lindex $arc 0]]
    }

    set slack [get_property $path_end slack]
    set edge [expr {[$path_end target_clk_time] * $ps}]
    set capture_arrival [expr {[$path_end target_clk_arrival] * $ps}]
    set capture [expr {$capture_arrival - $edge}]
    set crpr [expr {[$path_end check_crpr] * $ps}]
    set margin [expr {[$path_end margin] * $ps}]
    set required [expr {[$path_end data_required_time] * $ps}]
    if {$::delay eq "max"} {
        set uncertainty [expr {$capture_arrival + $crpr - $margin - $required}]
    } else {
        set uncertainty [expr {$required - $capture_arrival - $crpr - $margin}]
    }
    set skew [expr {$launch_kind eq "clock" ? $capture - $launch : ""}]
    set endpoint [get_property $path_end endpoint]
    set margin_name [expr {[get_property $endpoint is_port] ? "output delay" : $::check}]

    # A maximum or minimum delay is held to its own limit, without the clocks.
    set limit ""
    if {[$path_end is_path_delay]} {
        set limit [expr {$::delay eq "max" ? $required + $margin : $required - $margin}]
        set skew ""
    }

    return [dict create start [get_full_name $start] end [get_full_name $endpoint] slack $slack \
        launch_kind $launch_kind launch $launch capture $capture skew $skew crpr $crpr \
        uncertainty $uncertainty margin $margin margin_name $margin_name limit $limit \
        data [expr {$cell + $wire}] cell $cell wire $wire stages $stages largest [join $largest ", "]]
}

proc path_lines {indent path} {
    dict with path {
        set skew_text [expr {$skew eq "" ? "-" : [format %.1f $skew]}]
        set head [format "%8.1f %7s %7.1f %7.1f %6d  %s -> %s" $slack $skew_text $cell $wire $stages $start $end]
        if {$limit ne ""} {
            set body [format "%s delay limit %.1f, %s %.1f" $::delay $limit $margin_name $margin]
        } else {
            if {$launch_kind eq "port"} {
                set clocks [format "input arrival %.1f, capture clock %.1f" $launch $capture]
            } else {
                set clocks [format "launch clock %.1f, capture clock %.1f" $launch $capture]
            }
            set body [format "%s, crpr %.1f, uncertainty %.1f, %s %.1f" $clocks $crpr $uncertainty \
                $margin_name $margin]
        }
    }
    return [list "$indent$head" "$indent        $body" "$indent        largest: [dict get $path largest]"]
}

set column_heads [format "%8s %7s %7s %7s %6s  %s" slack skew cell wire stages "start -> end"]

proc worst_between {from_patterns to_patterns} {
    lassign [match_patterns $from_patterns] from from_text
    lassign [match_patterns $to_patterns] to to_text
    set ends [find_timing_paths -path_delay $::delay -from $from -to $to -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "worst paths: no timed path from $from_patterns to $to_patterns"
    }
    return [list [path_breakdown [lindex $ends 0]] "from $from_text" "to $to_text"]
}

set report_dir $::env(STAGE_DIR)
file mkdir $report_dir
set out [open $report_dir/worst_paths_${mode}_$corner.txt w]

# WORST ENDPOINTS
puts $out "mode $mode, $check at the $corner corner, five worst endpoints (ps)"
puts $out "  $column_heads"
set ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} { error "worst paths: no timed path in mode $mode" }
set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
foreach path_end [lrange $ranked 0 4] {
    puts $out [join [path_lines "  " [path_breakdown [lindex $path_end 1]]] \n]
}
puts $out ""

# KNOWN RISKS
# The three risks of the specification and the families that the 1 GHz grade watches, in
# functional mode only, by the RTL's register names.
if {$mode eq "func"} {
    set risks {
        "1a pending write stage: read word, merge, write back"
        {u_pend.u_pend_bank*.u_macro/clk u_pend.write_op*/CLK u_pend.bit_mask*/CLK
         u_pend.write_bypass*/CLK}
        {u_pend.u_pend_bank*.u_macro/wd_in* u_pend.bypass_word*/D}
        "1b pending same-word bypass loop"
        {u_pend.bypass_word*/CLK}
        {u_pend.bypass_word*/D u_pend.u_pend_bank*.u_macro/wd_in*}
        "1c pending grant and same-word compare"
        {u_pend.queue_*/CLK u_pend.write_op*/CLK u_pend.write_stage*/CLK u_recount.clear_valid*/CLK
         u_recount.best_id*/CLK}
        {u_pend.write_bypass*/D u_pend.write_stage*/D u_pend.u_pend_bank*.u_macro/ce_in
         u_pend.u_pend_bank*.u_macro/addr_in*}
        "2a configuration read data to capture"
        {u_cfg.u_cfg_bank*.u_macro/clk}
        {u_cfg.result_line*/D}
        "2b priority select, 64 to 16"
        {u_cfg.result_line*/CLK u_cfg.capture_*/CLK u_pend.bank_word*/CLK u_recount.compare_*/CLK}
        {u_recount.stage_a_*/D}
        "2c priority select, 16 to 4"
        {u_recount.stage_a_*/CLK}
        {u_recount.stage_b_*/D}
        "2d priority select, 4 to 1"
        {u_recount.stage_b_*/CLK}
        {u_recount.stage_c_*/D}
        "2e running best"
        {u_recount.stage_c_*/CLK u_recount.best_*/CLK}
        {u_recount.best_*/D}
        "3a event counter"
        {u_regs.g_counter*/CLK}
        {u_regs.g_counter*/D}
        "3b west inputs"
        {its_*}
        {u_*/D}
        "3c east inputs"
        {rd_virq_ready rd_db_ready}
        {u_*/D}
        "3d east outputs"
        {u_*/CLK}
        {rd_*}
        "3e south inputs and outputs"
        {axi_* u_axi.*/CLK}
        {u_axi.*/D axi_*}
    }
    puts $out "mode $mode, $check at the $corner corner, known risks (ps)"
    puts $out "  $column_heads"
    foreach {name from_patterns to_patterns} $risks {
        lassign [worst_between $from_patterns $to_patterns] path from_text to_text
        puts $out "  $name"
        puts $out "    $from_text"
        puts $out "    $to_text"
        puts $out [join [path_lines "  " $path] \n]
    }
    puts $out ""

    # HIT PIPELINE
    # Cycle 0 accepts at the west port and the interrupt leaves at the east port in cycle 6, or 7
    # after a lost arbitration cycle, which passes through the skid register of cycle 3.
    set hit_stages {
        "0 accept"
        {its_evt_valid its_evt_data*}
        {u_ingress.*/D}
        "1 issue"
        {u_ingress.*/CLK}
        {u_vpe.u_vpe_way*.u_macro/addr_in* u_vpe.u_vpe_way*.u_macro/ce_in u_vpe.read_*/D
         u_event.s2_*/D}
        "2 vPE read"
        {u_vpe.u_vpe_way*.u_macro/clk u_vpe.read_*/CLK u_event.s2_*/CLK}
        {u_vpe.capture_*/D u_event.s3_*/D}
        "3 vPE compare"
        {u_vpe.capture_*/CLK u_event.s3_*/CLK u_event.sk_*/CLK}
        {u_cfg.u_cfg_bank*.u_macro/addr_in* u_cfg.u_cfg_bank*.u_macro/ce_in
         u_cfg.u_cfg_tag.u_macro/addr_in* u_cfg.u_cfg_tag.u_macro/ce_in u_cfg.read_*/D u_event.s4_*/D
         u_event.sk_*/D}
        "4 configuration read"
        {u_cfg.u_cfg_bank*.u_macro/clk u_cfg.u_cfg_tag.u_macro/clk u_cfg.read_*/CLK u_event.s4_*/CLK}
        {u_cfg.result_line*/D u_cfg.capture_*/D u_event.s5_*/D}
        "5 tag compare and dispatch"
        {u_cfg.result_line*/CLK u_cfg.capture_*/CLK u_event.s5_*/CLK}
        {u_out.*/D}
        "6 presentation"
        {u_out.rd_virq_*/CLK}
        {rd_virq_valid rd_virq_data*}
    }
    puts $out "mode $mode, $check at the $corner corner, hit pipeline by cycle (ps)"
    puts $out "  $column_heads"
    set worst {}
    set worst_internal {}
    set data 0.0
    set cycles 0
    foreach {name from_patterns to_patterns} $hit_stages {
        lassign [worst_between $from_patterns $to_patterns] path from_text to_text
        puts $out "  cycle $name"
        puts $out "    $from_text"
        puts $out "    $to_text"
        puts $out [join [path_lines "  " $path] \n]
        set slack [dict get $path slack]
        set data [expr {$data + [dict get $path data]}]
        incr cycles
        if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $name $slack] }
        if {[dict get $path launch_kind] eq "clock" && [dict get $path margin_name] ne "output delay"
            && ($worst_internal eq "" || $slack < [lindex $worst_internal 1])} {
            set worst_internal [list $name $slack]
        }
    }
    puts $out [format "  worst cycle: %s at %.1f; worst between registers: %s at %.1f" \
        {*}$worst {*}$worst_internal]
    if {$delay eq "max"} {
        puts $out [format "  the worst paths of the %d cycles hold %.1f of clock-to-output, logic and wire\
            in %.1f" $cycles $data [expr {$cycles * $period}]]
    }
    puts $out ""
}

# FAMILY 2B BY BANK
# The first select stage takes bank N's configuration read data (u_cfg.result_line bits 128N to
# 128N+127, quads 4N to 4N+3 of stage_a) and pending bank N's word (u_pend.bank_word bits 64N to
# 64N+63, through the mux on the compare word into every quad), so the family's worst path is
# given again for each of the eight banks, by the bit ranges of cfg_cache.sv and pend_cache.sv.
# The family's other start points (u_cfg.capture_*, u_recount.compare_*) belong to no bank.
proc bank_pins {pattern bus first last} {
    set pins {}
    foreach pin [get_pins -quiet $pattern] {
        set name [get_full_name $pin]
        set index [string range $name [expr {[string first $bus $name] + [string length $bus]}] end]
        if {[regexp {^\\?\[([0-9]+)\\?\]} $index -> bit] && $bit >= $first && $bit <= $last} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != $last - $first + 1} {
        error "worst paths: $pattern bits $first to $last match [llength $pins] pins, not [expr {$last - $first + 1}]"
    }
    return [list $pins "$pattern bits $first to $last ([llength $pins])"]
}

if {$mode eq "func"} {
    puts $out "mode $mode, $check at the $corner corner, family 2b by bank (ps)"
    puts $out "  $column_heads"
    lassign [match_patterns {u_recount.stage_a_*/D}] to to_text
    set banks {}
    foreach bank {0 1 2 3} {
        foreach {kind pattern bus width} {
            configuration u_cfg.result_line*/CLK result_line 128
            pending u_pend.bank_word*/CLK bank_word 64
        } {
            set first [expr {$bank * $width}]
            lassign [bank_pins $pattern $bus $first [expr {$first + $width - 1}]] from from_text
            set ends [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} { error "worst paths: no timed path from $kind bank $bank to stage_a" }
            set path [path_breakdown [lindex $ends 0]]
            puts $out "  2b bank $bank, $kind bank $bank"
            puts $out "    from $from_text"
            puts $out "    to $to_text"
            puts $out [join [path_lines "  " $path] \n]
            dict set banks $bank $kind [dict get $path slack]
        }
    }
    lassign [worst_between {u_cfg.result_line*/CLK u_cfg.capture_*/CLK u_pend.bank_word*/CLK
        u_recount.compare_*/CLK} {u_recount.stage_a_*/D}] family
    set worst {}
    foreach bank {0 1 2 3} {
        set configuration [dict get $banks $bank configuration]
        set pending [dict get $banks $bank pending]
        set slack [expr {min($configuration, $pending)}]
        puts $out [format "  bank %d: configuration %.1f, pending %.1f, worst %.1f" $bank $configuration $pending $slack]
        if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $bank $slack] }
    }
    puts $out [format "  worst bank: %d at %.1f; the whole family: %.1f from %s" {*}$worst \
        [dict get $family slack] [dict get $family start]]
    puts $out ""
}
close $out

set out [open $report_dir/worst_paths_${mode}_$corner.txt]
puts [read $out]
close $out
