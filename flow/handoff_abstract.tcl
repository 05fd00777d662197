source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

set view_dir $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_llx [$die xMin]
set die_lly [$die yMin]
set width [expr {[$die xMax] - $die_llx}]
set height [expr {[$die yMax] - $die_lly}]

proc micron {value} {
    global dbu
    set text [format %.4f [expr {double($value) / $dbu}]]
    return [regsub {\.?0+$} $text ""]
}

# Rectangles relative to the die origin, in database units.
proc to_origin {box} {
    global die_llx die_lly
    return [list [expr {[$box xMin] - $die_llx}] [expr {[$box yMin] - $die_lly}] \
                 [expr {[$box xMax] - $die_llx}] [expr {[$box yMax] - $die_lly}]]
}

proc rect_line {rect} {
    lassign $rect llx lly urx ury
    return "        RECT [micron $llx] [micron $lly] [micron $urx] [micron $ury] ;"
}

# The part of the outline that no rectangle of holes covers, as rectangles. The outline is cut
# into vertical slabs at every hole edge, and neighbouring slabs with the same free spans merge.
proc free_area {width height holes} {
    set xs [list 0 $width]
    foreach hole $holes {
        lassign $hole llx lly urx ury
        lappend xs [expr {max(0, min($width, $llx))}] [expr {max(0, min($width, $urx))}]
    }
    set xs [lsort -integer -unique $xs]
    set slabs {}
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set taken {}
        foreach hole $holes {
            lassign $hole llx lly urx ury
            if {$llx < $right && $urx > $left} { lappend taken [list [expr {max(0, $lly)}] [expr {min($height, $ury)}]] }
        }
        set spans {}
        set bottom 0
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span low high
            if {$low > $bottom} { lappend spans [list $bottom $low] }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$bottom < $height} { lappend spans [list $bottom $height] }
        if {[llength $slabs] && [lindex $slabs end 2] eq $spans && [lindex $slabs end 1] == $left} {
            lset slabs end 1 $right
        } else {
            lappend slabs [list $left $right $spans]
        }
    }
    set rects {}
    foreach slab $slabs {
        lassign $slab left right spans
        foreach span $spans { lappend rects [list $left [lindex $span 0] $right [lindex $span 1]] }
    }
    return $rects
}

# KEEP-OUT
# The floorplan's placement blockage and its routing obstructions on M1 to M7 mark the monitor's
# corner. They must agree, and the abstract leaves that box open on every signal layer.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set keepout_expected [expr {[info exists ::env(KEEPOUT_LAYERS)] ? $::env(KEEPOUT_LAYERS) : $signal_layers}]
set keepout {}
foreach blockage [$block getBlockages] {
    lappend keepout [to_origin [$blockage getBBox]]
}
if {[llength $keepout] != 1} { error "abstract: [llength $keepout] placement blockages, one keep-out expected" }
set keepout [lindex $keepout 0]
set keepout_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[to_origin $box] ne $keepout} { error "abstract: an obstruction on [[$box getTechLayer] getName] is not the keep-out" }
    lappend keepout_layers [[$box getTechLayer] getName]
}
if {[lsort $keepout_layers] ne [lsort $keepout_expected]} {
    error "abstract: keep-out obstructs [lsort $keepout_layers], not $keepout_expected"
}
set keepout_size [expr {$::env(KEEPOUT_SIZE) * $dbu}]
lassign $keepout llx lly urx ury
if {$urx != $width || $ury != $height || abs($urx - $llx - $keepout_size) > 1 || abs($ury - $lly - $keepout_size) > 1} {
    error "abstract: keep-out [lmap value $keepout {micron $value}] is not the $::env(KEEPOUT_SIZE) um northeast corner"
}

# SUPPLY STRAPS
set straps [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "abstract: no net $net_name" }
    foreach layer $supply_layers { dict set straps $net_name $layer {} }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $supply_layers} continue
            dict with straps $net_name { lappend $layer [to_origin $wire] }
        }
    }
    foreach layer $supply_layers {
        if {![llength [dict get $straps $net_name $layer]]} { error "abstract: $net_name has no strap on $layer" }
    }
}

# ABSTRACT
set lef [open $view_dir/$design.lef w]
puts $lef "# Written by flow/handoff_abstract.tcl from the routed database"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [micron $width] BY [micron $height] ;"

# Signal pins
set bterms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]
set signal_pins 0
foreach bterm $bterms {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend boxes [list [[$box getTechLayer] getName] [to_origin $box]] }
    }
    if {![llength $boxes]} { error "abstract: pin $name has no shape" }
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE [$bterm getSigType] ;"
    puts $lef "    PORT"
    foreach box [lsort -index 0 $boxes] {
        puts $lef "      LAYER [lindex $box 0] ;"
        puts $lef [rect_line [lindex $box 1]]
    }
    puts $lef "    END"
    puts $lef "  END $name"
    incr signal_pins
}

# Supply pins
foreach {net_name use} {VDD POWER VSS GROUND} {
    puts $lef "  PIN $net_name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    foreach layer $supply_layers {
        puts $lef "      LAYER $layer ;"
        foreach rect [lsort -integer -index 0 [lsort -integer -index 1 [dict get $straps $net_name $layer]]] {
            puts $lef [rect_line $rect]
        }
    }
    puts $lef "    END"
    puts $lef "  END $net_name"
}

# Obstructions
# M1 to M7 are closed except over the keep-out. On M8 and M9 only the space between the straps is
# closed, and the keep-out stays open there too, because the top may cross it on those layers.
puts $lef "  OBS"
foreach layer $signal_layers {
    puts $lef "    LAYER $layer ;"
    foreach rect [free_area $width $height [list $keepout]] { puts $lef [rect_line $rect] }
}
foreach layer $supply_layers {
    set holes [list $keepout {*}[dict get $straps VDD $layer] {*}[dict get $straps VSS $layer]]
    puts $lef "    LAYER $layer ;"
    foreach rect [free_area $width $height $holes] { puts $lef [rect_line $rect] }
}
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef
puts "abstract: $signal_pins signal pins, keep-out [lmap value $keepout {micron $value}] um"

# NETLISTS
# Taps, fillers and decaps have no logic pins, so the logical netlist leaves them out. The
# physical netlist keeps every instance and the supply connections, for LVS at the top.
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_physical.v
