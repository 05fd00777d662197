# GROUP
# One spare group, west to east: the two ties, then the gates and the scan flop. Every input goes
# to the low tie, but those of the NOR and OAI gates, which go to the high tie. The mix is derived
# in the specification, section Release 3.1.
set ::spare_group {
    tiehi    TIEHIx1_ASAP7_75t_L
    tielo    TIELOx1_ASAP7_75t_L
    inv_0    INVx1_ASAP7_75t_L
    inv_1    INVx1_ASAP7_75t_L
    buf      BUFx2_ASAP7_75t_L
    nand2_0  NAND2x1_ASAP7_75t_L
    nand2_1  NAND2x1_ASAP7_75t_L
    nor2_0   NOR2x1_ASAP7_75t_L
    nor2_1   NOR2x1_ASAP7_75t_L
    nand3    NAND3x1_ASAP7_75t_L
    nor3     NOR3x1_ASAP7_75t_L
    aoi22    AOI22x1_ASAP7_75t_L
    oai22    OAI22x1_ASAP7_75t_L
    xnor2    XNOR2x2_ASAP7_75t_L
    flop     SDFHx1_ASAP7_75t_L
}
set ::spare_pitch 20.0

# REGIONS
# Found from the database: the core, the SRAMs with their row halos, and the placement blockage
# of the keep-out. The band's columns are the x ranges that no SRAM covers, west to east: the
# channels, then the strip beside the last column, which ends at the keep-out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
if {![llength $macros]} { error "spare cells: no SRAM in the design" }

# The halos are read from the rows, which the floorplan cut around the SRAMs: the narrowest gap
# between an SRAM and a row beside it, and between an SRAM and the rows below it.
set halo_x inf
set halo_y inf
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        if {[$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
            if {[$box xMin] >= [$macro xMax]} { set halo_x [expr {min($halo_x, [$box xMin] - [$macro xMax])}] }
            if {[$box xMax] <= [$macro xMin]} { set halo_x [expr {min($halo_x, [$macro xMin] - [$box xMax])}] }
        } elseif {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMax] <= [$macro yMin]} {
            set halo_y [expr {min($halo_y, [$macro yMin] - [$box yMax])}]
        }
    }
}
puts "spare cells: SRAM halos [expr {$halo_x / double($dbu)}] um beside, [expr {$halo_y / double($dbu)}] um below"

set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $blocked]} { error "spare cells: no placement blockage for the keep-out" }

set band_bottom [tcl::mathfunc::min {*}[lmap box $macros { $box yMin }]]
set south [list [$core xMin] [$core yMin] [$core xMax] [expr {$band_bottom - $halo_y}]]

set covered {}
foreach box $macros {
    lappend covered [list [expr {[$box xMin] - $halo_x}] [expr {[$box xMax] + $halo_x}]]
}
set covered [lsort -integer -index 0 $covered]
set columns {}
set x [$core xMin]
foreach span [concat $covered [list [list [$core xMax] [$core xMax]]]] {
    lassign $span from to
    if {$from > $x} { lappend columns [list $x $from] }
    set x [expr {max($x, $to)}]
}

# The band's channels, west to east, and then the strip. The strip's top is the keep-out's foot
# where the keep-out stands over it.
set names {v a b c strip}
if {[llength $columns] != [llength $names]} {
    error "spare cells: [llength $columns] free columns in the band for [llength $names] names ($names)"
}
set band_regions {}
foreach span $columns name $names {
    lassign $span from to
    set top [$core yMax]
    foreach box $blocked {
        lassign $box llx lly urx ury
        if {$llx < $to && $urx > $from && $lly < $top} { set top [expr {min($top, $lly)}] }
    }
    lappend band_regions $name [list $from $band_bottom $to $top]
}

# FREE ROW SPANS
# Each row's span without fixed cells (taps and end caps), SRAMs and blockages. Spares that are
# placed are taken out as they come.
set ::fixed_in_row {}
set ::large {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend ::large [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        dict lappend ::fixed_in_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set ::large [concat $::large $blocked]

proc row_spans {row} {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    set obstacles {}
    if {[dict exists $::fixed_in_row [$box yMin]]} { set obstacles [dict get $::fixed_in_row [$box yMin]] }
    foreach large $::large {
        lassign $large llx lly urx ury
        if {$ury <= [$box yMin] || $lly >= [$box yMax]} continue
        lappend obstacles [list $llx $urx]
    }
    foreach obstacle $obstacles { set spans [cut_spans $spans {*}$obstacle] }
    return $spans
}

proc cut_spans {spans from to} {
    set result {}
    foreach span $spans {
        lassign $span left right
        if {$to <= $left || $from >= $right} { lappend result $span; continue }
        if {$from > $left} { lappend result [list $left $from] }
        if {$to < $right} { lappend result [list $to $right] }
    }
    return $result
}

# Rows by their y, each with its free spans, built once; fixed cells are found only in rows that
# a grid point can reach.
set ::rows_at {}
foreach row [$block getRows] {
    dict lappend ::rows_at [[$row getBBox] yMin] $row
}
set ::row_ys [lsort -integer [dict keys $::rows_at]]
set ::spans {}

proc spans_of {row} {
    if {![dict exists $::spans $row]} { dict set ::spans $row [row_spans $row] }
    return [dict get $::spans $row]
}

# The best place in one row for a run of cells of a width, centred as near the target as the
# free spans and the site grid allow: the left edge, or "" where no span holds it.
proc place_in_row {row width target} {
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set best ""
    set best_offset inf
    foreach span [spans_of $row] {
        lassign $span left right
        set left [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
        if {$right - $left < $width} continue
        set x [expr {$target - $width / 2}]
        set x [expr {$origin + int(round(double($x - $origin) / $site)) * $site}]
        set x [expr {max($left, min($x, $right - $width))}]
        if {$x + $width > $right} { set x [expr {$x - $site}] }
        set offset [expr {abs($x + $width / 2 - $target)}]
        if {$offset < $best_offset} { set best $x; set best_offset $offset }
    }
    return [list $best $best_offset]
}

# Cells of the group split into a number of rows of about equal width, in order.
proc split_group {parts} {
    set widths {}
    foreach {role master} $::spare_group {
        lappend widths [[[ord::get_db] findMaster $master] getWidth]
    }
    set total [tcl::mathop::+ {*}$widths]
    set split {}
    set part {}
    set sum 0
    set done 0
    foreach {role master} $::spare_group width $widths {
        lappend part [list $role $master $width]
        incr sum $width
        if {$sum >= ($done + 1) * $total / $parts && [llength $split] < $parts - 1} {
            lappend split $part
            set part {}
            incr done
        }
    }
    lappend split $part
    return $split
}

# A group in one row, or as a cluster over two or three rows where the rows near the point are
# too narrow. Rows are tried outward from the point, up to the limit, and the place with the least
# offset from the point wins. Returns a list of row and left edge for each part.
proc find_place {x y} {
    set limit [expr {round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach parts {1 2 3} {
        set split [split_group $parts]
        set best ""
        set best_cost inf
        set start [lsearch -integer -sorted -bisect $::row_ys $y]
        for {set index [expr {max(0, $start - 12)}]} {$index <= min([llength $::row_ys] - $parts, $start + 12)} {incr index} {
            set row_y [lindex $::row_ys $index]
            if {abs($row_y - $y) > $limit} continue
            set places {}
            set cost [expr {abs($row_y - $y)}]
            foreach part $split part_y [lrange $::row_ys $index [expr {$index + $parts - 1}]] {
                set width [tcl::mathop::+ {*}[lmap cell $part { lindex $cell 2 }]]
                set found ""
                foreach row [dict get $::rows_at $part_y] {
                    lassign [place_in_row $row $width $x] left shift
                    if {$left ne "" && $shift <= $limit} { set found [list $row $left]; break }
                }
                if {$found eq ""} { set cost inf; break }
                lappend places $found
                set cost [expr {$cost + $shift}]
            }
            if {$cost < $best_cost} { set best [list $split $places]; set best_cost $cost }
        }
        if {$best ne ""} { return $best }
    }
    error "spare cells: no rows near ([expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}],\
        [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]) hold a group"
}

# CREATE
# Each cell is placed, fixed and named spare_<group>_<role>. Ties drive nets of their own
# (spare_<group>_tie_high and spare_<group>_tie_low), and
# repair must leave the gates, the ties and those nets alone. The flop stays free of dont_touch,
# because the clock tree builder stops on a dont_touch flop.
proc create_group {name x y} {
    set block [ord::get_db_block]
    lassign [find_place $x $y] split places
    set cells {}
    foreach part $split place $places {
        lassign $place row left
        set row_y [[$row getBBox] yMin]
        foreach cell $part {
            lassign $cell role master width
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${name}_$role]
            $inst setOrient [$row getOrient]
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            dict set cells $role $inst
            incr left $width
        }
        set spans [spans_of $row]
        dict set ::spans $row [cut_spans $spans [lindex $place 1] $left]
    }

    # A net may not share its name with an instance in the netlist, so the tie cells and their
    # nets are named apart.
    foreach {role pin tie} {tiehi H tie_high tielo L tie_low} {
        set net [odb::dbNet_create $block spare_${name}_$tie]
        $net setSigType SIGNAL
        [[dict get $cells $role] findITerm $pin] connect $net
        dict set ties $tie $net
    }
    dict for {role inst} $cells {
        set master [$inst getMaster]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            set tie [expr {[regexp {^(NOR|OAI)} [$master getName]] ? "tie_high" : "tie_low"}]
            [$inst findITerm [$mterm getName]] connect [dict get $ties $tie]
        }
        if {![$master isSequential]} { $inst setDoNotTouch 1 }
    }
    dict for {role net} $ties { $net setDoNotTouch 1 }
    return $cells
}

# GRID
# The region south of the band takes a regular grid, and each column of the band a line of groups
# on its centre line. Every pitch is the extent over the fewest steps of at most 20 um, with the
# points in the middle of their steps.
proc steps {from to} {
    set pitch [expr {$::spare_pitch * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set count [expr {int(ceil(($to - $from) / $pitch))}]
    set step [expr {double($to - $from) / $count}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [expr {round($from + ($index + 0.5) * $step)}]
    }
    return $points
}

set groups {}
lassign $south llx lly urx ury
set column 0
foreach x [steps $llx $urx] {
    set line 0
    foreach y [steps $lly $ury] {
        lappend groups [format "s%02d_%d" $column $line] $x $y south
        incr line
    }
    incr column
}
foreach {name box} $band_regions {
    lassign $box llx lly urx ury
    set x [expr {($llx + $urx) / 2}]
    set line 0
    foreach y [steps $lly $ury] {
        lappend groups $name$line $x $y $name
        incr line
    }
}

# The list gives orientations as DEF writes them.
set def_orient {R0 N MX FS MY FN R180 S}
set placed 0
set by_region {}
file mkdir $::env(FLOW_OUT)/place
set list_file [open $::env(FLOW_OUT)/place/spare_list.txt w]
puts $list_file "instance cell x y orient group region point_x point_y"
foreach {name x y region} $groups {
    dict for {role inst} [create_group $name $x $y] {
        lassign [$inst getLocation] inst_x inst_y
        puts $list_file [format "%s %s %.3f %.3f %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}] [dict get $def_orient [$inst getOrient]] $name $region \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    dict incr by_region $region
    incr placed
}
close $list_file
set cells_per_group [expr {[llength $::spare_group] / 2}]
puts "spare cells: $placed groups of $cells_per_group cells ([expr {$placed * $cells_per_group}] cells):\
    [join [lmap {region count} $by_region { string cat "$region $count" }] {, }]"
