# PINS IN RELEASE 1.0'S ORDER
# Every signal pin keeps its edge, layer, shape and place in the order along the edge that the
# reference abstract gives. Each edge's span of release 1.0 is mapped onto the same span of the
# new edge (west: beside the logic under the band; east: under the keep-out; south: the whole
# edge; north: the west end, unchanged), and the pins are put on the layer's tracks with no two
# on one track.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [expr {[$core xMin] / $dbu}]
set core_lly [expr {[$core yMin] / $dbu}]
set die_urx [expr {[$die xMax] / $dbu}]
set die_ury [expr {[$die yMax] / $dbu}]
set band_bottom [expr {[$core yMax] / $dbu - $::env(MACRO_BAND_DEPTH)}]
set keepout_lly [expr {$die_ury - $::env(KEEPOUT_SIZE)}]

# SPANS
# Release 1.0's outline and the spans its pin constraints allowed on each edge.
set reference $::env(PIN_ORDER_REFERENCE)
set old_core_lly 2.16
set old_core_llx 1.08
set old_band_bottom [expr {153.36 - $::env(MACRO_BAND_DEPTH)}]
set old_keepout_lly [expr {155.52 - $::env(KEEPOUT_SIZE)}]
set old_die_urx 232.146
set spans [dict create \
    west  [list [expr {$old_core_lly + 2}] [expr {$old_band_bottom - 2}] [expr {$core_lly + 2}] [expr {$band_bottom - 2}]] \
    east  [list [expr {$old_core_lly + 2}] [expr {$old_keepout_lly - 4}] [expr {$core_lly + 2}] [expr {$keepout_lly - 4}]] \
    south [list [expr {$old_core_llx + 2}] [expr {$old_die_urx - 3}] [expr {$core_llx + 2}] [expr {$die_urx - 3}]] \
    north [list [expr {$old_core_llx + 4}] [expr {$old_core_llx + 64}] [expr {$core_llx + 4}] [expr {$core_llx + 64}]]]

# REFERENCE PINS
set channel [open $reference]
set lines [split [read $channel] \n]
close $channel
set pins {}
set pin ""
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set pin $name
        set use ""
    } elseif {$pin ne "" && [regexp {^\s+USE (\S+) ;} $line -> kind]} {
        set use $kind
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> name]} {
        set layer $name
    } elseif {$pin ne "" && $use eq "SIGNAL" && [regexp {^\s+RECT (\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        if {$x1 < 0.5} {
            set edge west
        } elseif {$x2 > $old_die_urx - 0.5} {
            set edge east
        } elseif {$y1 < 0.5} {
            set edge south
        } else {
            set edge north
        }
        set along [expr {$edge in {west east} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
        lappend pins [list $pin $edge $layer $along [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        set pin ""
    } elseif {[regexp {^  END } $line]} {
        set pin ""
    }
}

# PLACEMENT
proc track_grid {layer edge} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    return [list [lindex $lines 0] [llength $lines] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

set placed 0
foreach edge {west east south north} {
    lassign [dict get $spans $edge] old_low old_high new_low new_high
    set scale [expr {($new_high - $new_low) / ($old_high - $old_low)}]
    set last [dict create]
    foreach entry [lsort -real -index 3 [lsearch -all -inline -index 1 $pins $edge]] {
        lassign $entry name _ layer along width height
        if {[$block findBTerm $name] eq "NULL"} { error "pins: $reference has $name, which the netlist lacks" }
        lassign [track_grid $layer $edge] origin count step
        set position [expr {$new_low + ($along - $old_low) * $scale}]
        set track [expr {round(($position * $dbu - $origin) / double($step))}]
        if {[dict exists $last $layer] && $track <= [dict get $last $layer]} { set track [expr {[dict get $last $layer] + 1}] }
        dict set last $layer $track
        set position [expr {($origin + $track * $step) / $dbu}]
        if {$position < $new_low - 0.5 || $position > $new_high + 0.5} {
            error "pins: $name lands at $position um, outside the $edge span $new_low to $new_high um"
        }
        switch $edge {
            west  { set location [list [expr {$width / 2.0}] $position] }
            east  { set location [list [expr {$die_urx - $width / 2.0}] $position] }
            south { set location [list $position [expr {$height / 2.0}]] }
            north { set location [list $position [expr {$die_ury - $height / 2.0}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
        incr placed
    }
}

set ports [llength [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] { $term getSigType }] {POWER|GROUND}]]
if {$placed != $ports} { error "pins: $placed pins placed from $reference, but the netlist has $ports signal ports" }
puts "pins: $placed signal pins placed in the order of $reference"
