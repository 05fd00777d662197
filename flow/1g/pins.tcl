# PINS OF RELEASE 1.0
# The grade takes release 1.0's place in the quadrant, so every signal pin goes exactly where
# release 1.0's committed abstract has it, on the same layer and with the same shape. Pin placement
# from the netlist would order them anew, since the grade's cells lie elsewhere.
set abstract views/mysore_vlpi.lef
set channel [open $abstract]
set lines [split [read $channel] \n]
close $channel

set pin ""
set use ""
set layer ""
set placed 0
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set pin $name
        set use ""
        set layer ""
    } elseif {$pin ne "" && [regexp {^\s+USE (\S+) ;} $line -> kind]} {
        set use $kind
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> name]} {
        set layer $name
    } elseif {$pin ne "" && $use eq "SIGNAL" && [regexp {^\s+RECT (\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} { error "pins: $abstract has $pin, which the netlist lacks" }
        place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        incr placed
        set pin ""
    } elseif {[regexp {^  END } $line]} {
        set pin ""
    }
}

set ports [llength [lsearch -all -inline -not -regexp [lmap term [[ord::get_db_block] getBTerms] { $term getSigType }] {POWER|GROUND}]]
if {$placed != $ports} { error "pins: $placed pins placed from $abstract, but the netlist has $ports signal ports" }
puts "pins: $placed signal pins placed as in $abstract"
