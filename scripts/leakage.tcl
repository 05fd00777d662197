# LEAKAGE BY CLASS AND FLAVOR AT ONE CORNER
# Sign-off reads power at TT only. This reads leakage of the routed netlist at the corner whose
# Liberty views are given, with the state probabilities of the sign-off workload, and adds the
# bound with every cell that may be swapped at RVT (in this session only, nothing is written).
source scripts/cell_class.tcl

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LEAKAGE_ODB)
read_flavor_views $::env(ADDITIONAL_LEFS)
read_spef $::env(LEAKAGE_SPEF)
find_port_cones

# ACTIVITY
# The sign-off run's file gives one line for each pin or port (instance, a dot, the pin) with its
# toggle density per second and the probability of a one, then a few lines of its own code, which
# are left out here and counted.
set pins [dict create]
foreach cell [get_cells *] {
    set inst [string map {\\ {}} [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell] {
        dict set pins "$inst.[get_property $pin lib_pin_name]" $pin
    }
}
foreach port [get_ports *] { dict set pins [string map {\\ {}} [get_full_name $port]] $port }

set pattern {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$}
set channel [open $::env(LEAKAGE_ACTIVITY)]
set annotated 0
set missing 0
set trailer 0
while {[gets $channel line] >= 0} {
    if {![regexp $pattern $line -> name density duty]} {
        incr trailer
        continue
    }
    set name [subst -nocommands -novariables $name]
    if {$trailer} { error "leakage: a record follows other lines in $::env(LEAKAGE_ACTIVITY): $line" }
    if {![dict exists $pins $name]} {
        if {[incr missing] <= 5} { puts "leakage: not found: $name" }
        continue
    }
    set object [dict get $pins $name]
    if {[get_property $object is_port]} {
        set_power_activity -input_ports $object -density [expr {$density * 1e-9}] -duty $duty
    } else {
        set_power_activity -pins $object -density [expr {$density * 1e-9}] -duty $duty
    }
    incr annotated
}
close $channel
if {$trailer > 10} { error "leakage: $trailer lines of $::env(LEAKAGE_ACTIVITY) not read" }
if {$missing > 0.05 * ($annotated + $missing)} { error "leakage: $missing of [expr {$annotated + $missing}] pins not found" }

# TABLE
proc leakage_by_class {} {
    set table [dict create]
    set scene [sta::cmd_scene]
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        set class [cell_class $inst]
        set tag [flavor [[$inst getMaster] getName]]
        if {$tag eq ""} { set tag - }
        set watts [lindex [sta::instance_power $cell $scene] 2]
        dict incr table "$class $tag count"
        set key "$class $tag watts"
        dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0.0) + $watts}]
    }
    return $table
}

proc write_table {channel title table} {
    puts $channel "$title"
    set total 0.0
    set classes [lsort -unique [lmap key [dict keys $table] { lrange $key 0 1 }]]
    foreach key $classes {
        lassign $key class tag
        set watts [dict get $table "$class $tag watts"]
        set total [expr {$total + $watts}]
        puts $channel [format "  %-6s %-2s %7d cells %10.2f uW" $class $tag [dict get $table "$class $tag count"] [expr {$watts * 1e6}]]
    }
    puts $channel [format "  total %29.2f uW" [expr {$total * 1e6}]]
}

set output [open $::env(LEAKAGE_REPORT) w]
puts $output "leakage at $::env(LEAKAGE_CORNER) of $::env(LEAKAGE_ODB), $annotated pins annotated, $missing not found"
write_table $output "as built" [leakage_by_class]

# BOUND
# By default the classes that the swap may take; LEAKAGE_BOUND_CLASSES widens the bound.
set bound_classes [lmap class {logic flop hold port clock} { if {[swappable $class]} { set class } else continue }]
if {[info exists ::env(LEAKAGE_BOUND_CLASSES)]} { set bound_classes $::env(LEAKAGE_BOUND_CLASSES) }
set swapped 0
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[cell_class $inst] ni $bound_classes} continue
    set master [get_property $cell ref_name]
    if {[flavor $master] eq "R"} continue
    set target [twin $master R]
    if {$target eq ""} { error "leakage: $master has no RVT twin" }
    replace_cell $cell $target
    incr swapped
}
write_table $output "every cell of the classes [join $bound_classes {, }] at RVT ($swapped more)" [leakage_by_class]
close $output
