# OUTLINE
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_llx [expr {[$core xMin] / $dbu}]
set core_ury [expr {[$core yMax] / $dbu}]
set band_bottom [expr {$core_ury - $::env(MACRO_BAND_DEPTH)}]
set keepout_llx [expr {[$die xMax] / $dbu - $::env(KEEPOUT_SIZE)}]
set keepout_lly [expr {[$die yMax] / $dbu - $::env(KEEPOUT_SIZE)}]
set site_width 0.054

# SRAM LOOKUP
# An SRAM is found by its master and by the role in its instance path, with the u_ and g_
# prefixes, brackets and separators taken out (u_pend.u_bank2.u_ram reads pendbank2ram).
proc find_sram {master role} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set path {}
        foreach part [split [string tolower [$inst getName]] {./}] {
            regsub {^(u|g|gen)_} $part {} part
            append path [regsub -all {[^a-z0-9]} $part {}]
        }
        if {[string first $role $path] >= 0} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "macro placement: [llength $found] instances of $master for $role"
    }
    return [lindex $found 0]
}

# MACRO BAND
# West to east along the north edge. Each column names its SRAMs from north to south and the
# orientation that turns their pins (on the west edge in R0) to the channel that serves them.
# Channel widths share what the columns and the keep-out leave, by the logic each channel holds.
set band {
    {column fakeram_256x64  {vpeway0 vpeway1} MY}
    {channel V 0.8}
    {column fakeram7_256x34 {cfgtag} R0}
    {column fakeram_256x128 {cfgbank0} MY}
    {channel A 1.1}
    {column fakeram_256x128 {cfgbank1} R0}
    {column fakeram_256x64  {pendbank0 pendbank1} MY}
    {channel B 1.0}
    {column fakeram_256x64  {pendbank2 pendbank3} R0}
    {column fakeram_256x128 {cfgbank2} MY}
    {channel C 1.1}
    {column fakeram_256x128 {cfgbank3} R0}
}

set column_width 0
set weights 0
foreach item $band {
    lassign $item kind name roles
    if {$kind eq "column"} {
        set column_width [expr {$column_width + [[[ord::get_db] findMaster $name] getWidth] / $dbu}]
    } else {
        set weights [expr {$weights + $roles}]
    }
}
set spare [expr {$keepout_llx - $::env(MACRO_ROWS_HALO_X) - $core_llx - $column_width}]
if {$spare <= 0} { error "macro placement: the band is [expr {-$spare}] um short" }

# Channels are whole sites wide; the last one takes what rounding leaves, so that the band ends
# flush with the keep-out and leaves no sliver of row beside it. MACRO_CHANNEL_WIDTHS, where set,
# gives the widths in um in place of the shares, with * for the last.
set widths {}
set left $spare
foreach item $band {
    lassign $item kind name share
    if {$kind ne "channel"} continue
    if {[info exists ::env(MACRO_CHANNEL_WIDTHS)]} {
        set given [dict get $::env(MACRO_CHANNEL_WIDTHS) $name]
        set width [expr {$given eq "*" ? 0 : round($given / $site_width) * $site_width}]
    } else {
        set width [expr {floor($spare * $share / $weights / $site_width) * $site_width}]
    }
    dict set widths $name $width
    set last $name
    set left [expr {$left - $width}]
}
if {$left < 0} { error "macro placement: the channels are [expr {-$left}] um wider than the band leaves" }
dict set widths $last [expr {[dict get $widths $last] + $left}]

set x $core_llx
set placed {}
foreach item $band {
    lassign $item kind name roles orientation
    if {$kind eq "channel"} {
        puts "macro placement: channel $name [format %.3f [dict get $widths $name]] um"
        set x [expr {$x + [dict get $widths $name]}]
        continue
    }
    set y [expr {$core_ury + $::env(MACRO_STACK_GAP)}]
    foreach role $roles {
        set inst [find_sram $name $role]
        set y [expr {$y - $::env(MACRO_STACK_GAP) - [[$inst getMaster] getHeight] / $dbu}]
        # The configuration tag sits at the foot of the band, next to the tag compare in channel V.
        if {$role eq "cfgtag"} { set y $band_bottom }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        lappend placed $inst
    }
    set x [expr {$x + [[$inst getMaster] getWidth] / $dbu}]
}

# MACRO CHECK
# Every SRAM of the design must be one of the band's, inside it, unturned and clear of the others.
set band_lly [expr {round($band_bottom * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {$inst ni $placed} { error "macro placement: [$inst getName] has no place in the band" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < $band_lly || [$box yMax] > [$core yMax]} {
        error "macro placement: [$inst getName] lies outside the band"
    }
    if {[$inst getOrient] ni {R0 MY}} { error "macro placement: [$inst getName] is [$inst getOrient]" }
    if {[$box xMax] > round(($keepout_llx - $::env(MACRO_ROWS_HALO_X)) * $dbu) + 1} {
        error "macro placement: [$inst getName] reaches the keep-out"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macro placement: [$inst getName] overlaps [$other getName]"
        }
    }
}

# KEEP-OUT
# The monitor's corner takes no cells and no wiring on M1 to M7, or on the layers that
# KEEPOUT_LAYERS names.
set keepout [list [expr {round($keepout_llx * $dbu)}] [expr {round($keepout_lly * $dbu)}] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$keepout
set keepout_layers [expr {[info exists ::env(KEEPOUT_LAYERS)] ? $::env(KEEPOUT_LAYERS) : {M1 M2 M3 M4 M5 M6 M7}}]
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}
