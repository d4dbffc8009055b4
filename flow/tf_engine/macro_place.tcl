# SRAM block placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the SRAMs by master
# The memory derivative's build sets TF_MEMORY, and its engine holds two 256 x 256 SRAMs.
set sram_master fakeram_256x128
set sram_count 4
if {[info exists ::env(TF_MEMORY)]} {
    set sram_master fakeram7_256x256
    set sram_count 2
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [list [$inst getName] $inst]
    }
}
set srams [lmap entry [lsort -index 0 $srams] { lindex $entry 1 }]
if {[llength $srams] != $sram_count} {
    error "macro_place: expected $sram_count SRAMs, found [llength $srams]"
}

# Size the block
set master [[lindex $srams 0] getMaster]
set sram_width [$master getWidth]
set sram_height [$master getHeight]
set channel [expr {round($::env(SRAM_CHANNEL) * $dbu / $site_width) * $site_width}]
set step [expr {$sram_width + $channel}]
set block_width [expr {[llength $srams] * $step}]

# Centre the block on the west edge
set x0 [$core xMin]
set y0 [expr {[$core yMin] + (([$core dy] - $sram_height) / 2 / $row_height) * $row_height}]
puts "macro_place: block [expr {$block_width / double($dbu)}] x [expr {$sram_height / double($dbu)}] um at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}])"

# Place each SRAM mirrored, pin edge east
# place_macro moves each SRAM the least distance that puts its pins on the M4 tracks.
set index 0
foreach inst $srams {
    set x [expr {$x0 + $index * $step}]
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y0 / double($dbu)}]] -orientation MY
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] placed_x placed_y
    puts "macro_place: [$inst getName] at ([expr {$placed_x / double($dbu)}], [expr {$placed_y / double($dbu)}]) MY"
    incr index
}

# Thin out the channels
# Each channel holds its SRAM's side registers and hold buffers; a density cap keeps room for their
# wires. The cap stops short of the rows' ends, where the end caps stand.
set inset [expr {$::env(MACRO_ROWS_HALO_X) + 0.5}]
foreach inst $srams {
    set box [$inst getBBox]
    set left [expr {[$box xMax] / double($dbu) + $inset}]
    set right [expr {([$box xMax] + $channel) / double($dbu) - $inset}]
    create_blockage -region [list $left [expr {[$box yMin] / double($dbu)}] $right [expr {[$box yMax] / double($dbu)}]] -max_density 50
}
