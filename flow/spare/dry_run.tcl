source $::env(SCRIPTS_DIR)/util.tcl
source flow/spare/dry_run_read.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHOSEN NET AND GROUP
set choice [open $::env(DRY_RUN_CHOICE)]
foreach line [split [read $choice] \n] {
    if {[llength $line] == 2} { dict set chosen {*}$line }
}
close $choice
set net_name [dict get $chosen net]
set group [dict get $chosen group]

set net [$block findNet $net_name]
set first [$block findInst spare_${group}_inv_0]
set second [$block findInst spare_${group}_inv_1]
if {$net eq "NULL" || $first eq "NULL" || $second eq "NULL"} { error "dry run: net $net_name or group $group not found" }
set tie [[$first findITerm A] getNet]
if {![string match spare_${group}_tie_* [$tie getName]] || [[$second findITerm A] getNet] ne $tie} {
    error "dry run: the inverters of $group are not on their group's tie"
}

# REGION OF THE EDIT
# The pins of the changed nets and the tie's old wiring, with room for the router around them.
set margin [expr {5 * $dbu}]
set boxes [list [$first getBBox] [$second getBBox] [[$tie getWire] getBBox] [[$net getWire] getBBox]]
foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
}
set x1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}]
set y1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}]
set x2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}]
set y2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]
puts "dry run: region of the edit [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] um"

# HELD NETS
# Every other net with wiring in the region becomes special, its wires and vias copied as special
# wires, so that the router cannot move it. Fixed wires and dont_touch do not stop the router.
set shape [odb::dbShape]
set held 0
foreach other [$block getNets] {
    if {$other eq $net || $other eq $tie || [$other isSpecial]} continue
    set wire [$other getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
    set special [odb::dbSWire_create $other ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $other setSpecial
    incr held
}
puts "dry run: $held nets held as special wiring"

# EDIT
# driver -> inv_0 -> inv_1 -> the old loads
set middle [odb::dbNet_create $block ${net_name}_spare_0]
set last [odb::dbNet_create $block ${net_name}_spare_1]
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $last
    }
}
foreach iterm [list [$first findITerm A] [$second findITerm A]] {
    $iterm disconnect
}
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $last
odb::dbWire_destroy [$net getWire]
odb::dbWire_destroy [$tie getWire]
set changed [list [$net getName] [$middle getName] [$last getName] [$tie getName]]

# ROUTE THE CHANGED NETS
source $::env(PLATFORM_DIR)/fastroute.tcl
set_nets_to_route $changed
global_route -critical_nets_percentage 0
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(DRY_RUN_DIR)/scratch_drc.rpt

# The wiring is taken over only inside the region, where no neighbour could move.
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { error "dry run: $name has no wiring" }
    set box [$wire getBBox]
    if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $y1 || [$box yMax] > $y2} {
        error "dry run: the wiring of $name leaves the region of the edit"
    }
}

set out [open $::env(DRY_RUN_DIR)/changed_nets.txt w]
puts $out [join $changed \n]
close $out
write_def $::env(DRY_RUN_DIR)/scratch.def
