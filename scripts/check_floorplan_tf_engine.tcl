# Engine floorplan and scan checks

# Near-square core
set aspect [expr {abs([$core dx] - [$core dy]) / double(max([$core dx], [$core dy]))}]
verdict square [expr {$aspect <= 0.02}] [format "core %.3f x %.3f um, sides differ by %.1f%%, at most 2%%" [um [$core dx]] [um [$core dy]] [expr {100 * $aspect}]]

# SRAM block
# Four SRAMs side by side from the west edge, or the memory derivative's two, each mirrored so that
# its pin edge faces east, with a channel in front of each pin edge, and the block centred on the
# west edge.
set sram_count [expr {$sram_master eq "fakeram_256x128" ? 4 : 2}]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [list [[$inst getBBox] xMin] $inst]
    }
}
set srams [lmap entry [lsort -integer -index 0 $srams] { lindex $entry 1 }]
set channel [setting SRAM_CHANNEL]
set problems {}
if {[llength $srams] != $sram_count} { lappend problems "[llength $srams] SRAMs" }
set previous ""
foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MY"} { lappend problems "[$inst getName] is [$inst getOrient]" }
    set west_pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[[$iterm getBBox] xMax] != [$box xMax]} { incr west_pins }
    }
    if {$west_pins} { lappend problems "[$inst getName] has $west_pins signal pins off its east edge" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] is not fixed" }
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
    if {abs([um [expr {$middle - $core_middle}]]) > 0.5} { lappend problems "[$inst getName] is off the core's middle" }
    if {$previous eq ""} {
        if {[$box xMin] != [$core xMin]} { lappend problems "[$inst getName] is not on the west edge" }
    } else {
        set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        if {abs($gap - $channel) > 0.5} { lappend problems [format "channel of %.3f um before [$inst getName]" $gap] }
    }
    set previous $inst
}
if {$previous ne ""} {
    set block_box [list [[[lindex $srams 0] getBBox] xMin] [[$previous getBBox] yMin] \
        [expr {[[$previous getBBox] xMax] + round($channel * $dbu)}] [[$previous getBBox] yMax]]
} else {
    set block_box {0 0 0 0}
}
verdict macros [expr {![llength $problems]}] [format "%d SRAMs %s, MY, pins east, %.3f um channels, block %.2f x %.2f um %s" \
    [llength $srams] $sram_master $channel [um [expr {[lindex $block_box 2] - [lindex $block_box 0]}]] \
    [um [expr {[lindex $block_box 3] - [lindex $block_box 1]}]] [join $problems {; }]]

# Keep-outs
# No standard cell within the rows' halo around an SRAM, and a density cap over each channel.
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach sram $srams {
        set keep [$sram getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x + 1 && [$box xMin] < [$keep xMax] + $halo_x - 1 &&
            [$box yMax] > [$keep yMin] - $halo_y + 1 && [$box yMin] < [$keep yMax] + $halo_y - 1} {
            incr intruders
        }
    }
}
set capped 0
foreach sram $srams {
    set keep [$sram getBBox]
    set probe_x [expr {[$keep xMax] + round($channel * $dbu / 2)}]
    set probe_y [expr {([$keep yMin] + [$keep yMax]) / 2}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $probe_x && $probe_x <= [$box xMax] && [$box yMin] <= $probe_y && $probe_y <= [$box yMax] &&
            [$blockage getMaxDensity] > 0} {
            incr capped
            break
        }
    }
}
verdict keepouts [expr {$intruders == 0 && $capped == [llength $srams]}] "$intruders cells inside the SRAM halos, $capped of [llength $srams] channels capped"

# Channels
# The channel in front of each pin edge lies inside the core and holds no macro and no hard
# placement blockage, so that the SRAM's registers and hold buffers can stand there. The flow rounds
# the channel to whole sites.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel_width [expr {round($channel * $dbu / $site_width) * $site_width}]
set problems {}
foreach sram $srams {
    set keep [$sram getBBox]
    set left [$keep xMax]
    set right [expr {[$keep xMax] + $channel_width}]
    if {$right > [$core xMax]} { lappend problems "[$sram getName]'s channel leaves the core" }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || $inst eq $sram} continue
        set box [$inst getBBox]
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
            lappend problems "[$inst getName] stands in [$sram getName]'s channel"
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage getMaxDensity] == 0 && [$box xMin] < $right && [$box xMax] > $left &&
            [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
            lappend problems "a hard blockage stands in [$sram getName]'s channel"
        }
    }
}
verdict channels [expr {[llength $srams] > 0 && ![llength $problems]}] "[llength $srams] channels of [format %.3f [um $channel_width]] um in front of the pin edges [join [lrange $problems 0 4] {; }]"

# Pins
# Every pin on the east edge in the generated order from south to north, the first group in the
# southern half, clk and rst_n at the middle, the rest in the northern half.
set order {}
set sections {}
set file [open [string map [list {$(ENGINE_FLOW_DIR)} $root/flow/$level] [setting PIN_ORDER_FILE]]]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name section
    lappend order $name
    dict set sections $name $section
}
close $file
set pins {}
set problems {}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
        lappend problems "$name unplaced"
        continue
    }
    set box [lindex [$bpin getBoxes] 0]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend pins [list $y $name]
    if {[$box xMax] != [$die xMax]} { lappend problems "$name off the east edge" }
    if {[[$box getTechLayer] getName] ne [setting PIN_LAYER]} { lappend problems "$name on [[$box getTechLayer] getName]" }
    if {![dict exists $sections $name]} {
        lappend problems "$name not in the order"
        continue
    }
    switch [dict get $sections $name] {
        south { if {$y >= $core_middle} { lappend problems "$name north of the middle" } }
        north { if {$y <= $core_middle} { lappend problems "$name south of the middle" } }
        middle { if {abs([um [expr {$y - $core_middle}]]) > 1.0} { lappend problems "$name off the middle" } }
    }
}
set placed_order [lmap entry [lsort -real -index 0 $pins] { lindex $entry 1 }]
if {$placed_order ne $order} { lappend problems "order differs from [file tail [setting PIN_ORDER_FILE]]" }
verdict pins [expr {![llength $problems]}] "[llength $pins] pins on [setting PIN_LAYER] at the east edge [join [lrange $problems 0 4] {; }]"

# Scan chains
# Trace each chain from scan_in through buffers and inverters, SI to QN, to scan_out.
proc passes_through {inst} { regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName] }
proc scan_sinks {net} {
    set sinks {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend sinks [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks [list flop $inst]
            } elseif {[passes_through $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $sinks
}
set chains [setting SCAN_CHAINS]
set problems {}
set flops {}
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { dict set flops [$inst getName] 0 }
    if {[regexp {^(DFF|SDFL)} $master]} { incr plain }
}
if {$plain} { lappend problems "$plain flops without scan" }
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] unconnected"
        continue
    }
    set length 0
    set sinks [scan_sinks [$bterm getNet]]
    while 1 {
        if {[llength $sinks] != 1} {
            lappend problems "chain $chain forks or stops after $length flops ([join [lmap sink $sinks { lindex $sink 0 }] ,])"
            break
        }
        lassign [lindex $sinks 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends at $item" }
            break
        }
        if {[dict get $flops [$item getName]]} {
            lappend problems "chain $chain loops at [$item getName]"
            break
        }
        dict set flops [$item getName] 1
        incr length
        set output [[$item findITerm QN] getNet]
        if {$output eq "NULL"} {
            lappend problems "chain $chain stops at [$item getName]"
            break
        }
        set sinks [scan_sinks $output]
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
if {$unchained} { lappend problems "$unchained scan flops in no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend problems "chains unbalanced"
}

# Scan enable
# Every scan flop's SE comes from scan_en through buffers and pairs of inverters.
set stray 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    set found 0
    while {$net ne "NULL"} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] scan_en] >= 0} {
            set found [expr {$inversions % 2 == 0}]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![passes_through $driver]} break
        if {[regexp {^(CK)?INV} [[$driver getMaster] getName]]} { incr inversions }
        set net [[$driver findITerm A] getNet]
    }
    if {!$found} { incr stray }
}
if {$stray} { lappend problems "$stray scan enables not from scan_en" }
verdict scan [expr {![llength $problems]}] "[dict size $flops] scan flops in $chains chains of [join $lengths {, }] [join [lrange $problems 0 4] {; }]"
