# Half cut for guessed fits

source $::env(SCRIPTS_DIR)/load.tcl
load_design frozen.odb frozen.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start_time [clock seconds]

proc fail {message} {
    error "eco: $message"
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc register {name} {
    set inst [[ord::get_db_block] findInst "$name\$_DFF_P_"]
    if {$inst eq "NULL"} {
        fail "register $name not found"
    }
    return $inst
}

# Record every net's wiring and every cell's place
# The records show afterwards which nets the router rewired and that no cell moved.
proc wiring {block} {
    set record [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set data {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            lappend data [$wire getOpcode $index] [$wire getData $index]
        }
        dict set record [$net getName] $data
    }
    return $record
}
set wiring_before [wiring $block]
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Collect the verdict register's input cone
# The cone stops at registers; its gates are the comparator and the context head's select.
set verdict [register {u_chi2_unit.pass}]
set cone [dict create]
set pending [list [net_of $verdict D]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $cone [$inst getName]] || [[$inst getMaster] isSequential]} continue
        dict set cone [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
}
puts "eco: verdict cone holds [dict size $cone] gates"

# Find the context head's cut selects
# Cut bit k comes from the cone gate that reads both context entries' bit 21+k, a select between
# their inverted outputs: Y = !((A1 | A2) & (B1 | B2)), with the read pointer's two polarities on the
# other pin of each pair. The select's output feeds only the comparator.
set cut_selects {}
set entry_pins [dict create]
for {set bit 0} {$bit < 10} {incr bit} {
    set entry_nets {}
    foreach entry {0 1} {
        lappend entry_nets [net_of [register "u_fit_sequencer.context_entry${entry}\[[expr {21 + $bit}]\]"] QN]
    }
    set found {}
    dict for {name inst} $cone {
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
        if {[lindex $entry_nets 0] in $inputs && [lindex $entry_nets 1] in $inputs} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "cut bit $bit: [llength $found] gates read both context entries"
    }
    set select [lindex $found 0]
    if {![string match OAI22* [[$select getMaster] getName]]} {
        fail "cut bit $bit: [$select getName] is [[$select getMaster] getName], not a select"
    }
    foreach iterm [[net_of $select Y] getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $cone [[$iterm getInst] getName]]} {
            fail "cut bit $bit also feeds [[$iterm getInst] getName], outside the verdict cone"
        }
    }
    foreach entry {0 1} {
        foreach iterm [$select getITerms] {
            if {[$iterm getNet] eq [lindex $entry_nets $entry]} {
                dict set entry_pins $entry,$bit $iterm
            }
        }
    }
    lappend cut_selects $select
    puts "eco: cut\[$bit\] selected by [$select getName] from [join [lmap net $entry_nets {$net getName}] { and }]"
}

# Rank the spare clusters by distance from the cut selects
set xs {}
set ys {}
foreach select $cut_selects {
    lassign [$select getLocation] x y
    lappend xs $x
    lappend ys $y
}
set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set spares [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+_(\w+)$} [$inst getName] -> cluster kind]} continue
    dict lappend spares $cluster,$kind $inst
    dict lappend places $cluster [$inst getLocation]
}
set distance [dict create]
dict for {cluster locations} $places {
    set x [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 0}]] / [llength $locations]}]
    set y [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 1}]] / [llength $locations]}]
    dict set distance $cluster [expr {abs($x - $center_x) + abs($y - $center_y)}]
}
set clusters [lsort -command {apply {{a b} {
    upvar 1 distance distance
    expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : [dict get $distance $a] > [dict get $distance $b]}
}}} [dict keys $distance]]
set dbu [$block getDbUnitsPerMicron]
puts "eco: cut selects at ([expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]), spare clusters by distance: [join [lmap cluster $clusters {format {%s %.1f um} $cluster [expr {[dict get $distance $cluster] / double($dbu)}]}] {, }]"

# Find the nearest cluster that has all the kinds asked for, and take them from it
proc nearest {kinds} {
    upvar #0 spares spares clusters clusters distance distance
    foreach cluster $clusters {
        set counts [dict create]
        foreach kind $kinds { dict incr counts $kind }
        set enough 1
        dict for {kind count} $counts {
            if {![dict exists $spares $cluster,$kind] || [llength [dict get $spares $cluster,$kind]] < $count} {
                set enough 0
            }
        }
        if {$enough} {
            return $cluster
        }
    }
    return {}
}
proc take {kinds} {
    upvar #0 spares spares
    set cluster [nearest $kinds]
    if {$cluster eq ""} {
        fail "no cluster has spare [join $kinds { and }] left"
    }
    set taken {}
    foreach kind $kinds {
        set free [dict get $spares $cluster,$kind]
        lappend taken [lindex $free 0]
        dict set spares $cluster,$kind [lrange $free 1 end]
    }
    return $taken
}

# Wire a spare gate
# Its inputs leave the cluster's tie net; dont_touch is lifted for the edit and set again.
set touched [dict create]
set used {}
proc wire_spare {inst connections} {
    upvar #0 touched touched used used block block
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] [$iterm getNet]
            $iterm disconnect
        }
        if {[$net isDoNotTouch]} {
            fail "[$net getName] is dont_touch"
        }
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] left open"
        }
    }
    $inst setDoNotTouch 1
    lappend used $inst
}
proc new_net {name} {
    upvar #0 block block touched touched
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    dict set touched $name $net
    return $net
}

# Open an incremental global route around the edits
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Build each entry's effective cut in front of the cut selects
# Entry e's effective cut bit k is its cut bit k+1 when its guessed flag is set and bit k otherwise;
# bit 9 is cut bit 9 of an entry that is not guessed. The selects take the inverted entry outputs, so
# each mux is built on those and gives the inverted effective bit. The read pointer's path through
# the selects stays as it was: a mux behind the selects put the guessed flag and long wires on that
# path and missed setup at SS, while the entry outputs change only when a fit starts.
set mux_kinds {AO22x1 {AOI22x1 INVx1} {NAND2x1 NAND3x1 OAI21x1}}
set report {}
set flags [dict create]

# Drive each entry's guessed flag in both polarities
# An inverter and a buffer take the flag's two polarities to the muxes, so that the flop's own output
# drives two loads more and not twenty; straight from the flop, the flag missed setup at SS.
foreach entry {0 1} {
    set output [net_of [register "u_fit_sequencer.context_entry${entry}\[0\]"] QN]
    set flag [new_net eco_entry${entry}_guessed]
    set flag_n [new_net eco_entry${entry}_guessed_n]
    lassign [take {INVx1 BUFx2}] inverter buffer
    wire_spare $inverter [list A $output Y $flag]
    wire_spare $buffer [list A $output Y $flag_n]
    dict set flags $entry [list $flag $flag_n]
    lappend report "eco: entry $entry guessed flag from [$inverter getName], its complement from [$buffer getName]"
}

# Build the muxes of bits 0 to 8, the deepest comparator bits first
for {set bit 0} {$bit < 9} {incr bit} {
    foreach entry {0 1} {
        lassign [dict get $flags $entry] flag flag_n
        set low [net_of [register "u_fit_sequencer.context_entry${entry}\[[expr {21 + $bit}]\]"] QN]
        set high [net_of [register "u_fit_sequencer.context_entry${entry}\[[expr {22 + $bit}]\]"] QN]
        set net [new_net eco_entry${entry}_cut_${bit}_n]
        set best {}
        foreach kinds $mux_kinds {
            set cluster [nearest $kinds]
            if {$cluster ne "" && ($best eq "" || [dict get $distance $cluster] < [dict get $distance [lindex $best 1]])} {
                set best [list $kinds $cluster]
            }
        }
        if {$best eq ""} {
            fail "no spare gates left for entry $entry cut bit $bit"
        }
        set gates [take [lindex $best 0]]
        switch [llength $gates] {
            1 {
                wire_spare [lindex $gates 0] [list A1 $flag A2 $high B1 $flag_n B2 $low Y $net]
            }
            2 {
                set inverted [new_net eco_entry${entry}_cut_${bit}]
                wire_spare [lindex $gates 0] [list A1 $flag A2 $high B1 $flag_n B2 $low Y $inverted]
                wire_spare [lindex $gates 1] [list A $inverted Y $net]
            }
            3 {
                # NAND3 and OAI21 serve as two-input NANDs, with two inputs on one net.
                set upper [new_net eco_entry${entry}_cut_${bit}_high]
                set lower [new_net eco_entry${entry}_cut_${bit}_low]
                wire_spare [lindex $gates 0] [list A $flag B $high Y $upper]
                wire_spare [lindex $gates 1] [list A $flag_n B $low C $low Y $lower]
                wire_spare [lindex $gates 2] [list A1 $upper A2 $upper B $lower Y $net]
            }
        }
        lappend report "eco: entry $entry effective cut\[$bit\] from [join [lmap gate $gates {$gate getName}] {, }]"
        [dict get $entry_pins $entry,$bit] disconnect
        [dict get $entry_pins $entry,$bit] connect $net
    }
}

# Build bit 9, which feeds the comparator's last stage
foreach entry {0 1} {
    lassign [dict get $flags $entry] flag flag_n
    set top [net_of [register "u_fit_sequencer.context_entry${entry}\[30\]"] QN]
    set net [new_net eco_entry${entry}_cut_9_n]
    set plain [new_net eco_entry${entry}_cut_9]
    lassign [take {NOR2x1 INVx1}] gate inverter
    wire_spare $gate [list A $flag B $top Y $plain]
    wire_spare $inverter [list A $plain Y $net]
    lappend report "eco: entry $entry effective cut\[9\] from [$gate getName], [$inverter getName]"
    [dict get $entry_pins $entry,9] disconnect
    [dict get $entry_pins $entry,9] connect $net
}
puts [join $report \n]
puts "eco: 20 select pins moved, [llength $used] spare gates used"

# Remove the wires of every net whose pins changed
set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, $destroyed of them unwired"
global_route -end_incremental

# Route the touched nets
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Compare wiring and places with the frozen database
set wiring_after [wiring $block]
set rerouted {}
dict for {name data} $wiring_after {
    if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $data} {
        lappend rerouted $name
    }
}
dict for {name data} $wiring_before {
    if {![dict exists $wiring_after $name]} { lappend rerouted $name }
}
set moved_cells {}
set added_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} {
        lappend added_cells $name
    } elseif {[dict get $places_before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        lappend moved_cells $name
    }
}
set untouched_rerouted {}
foreach name $rerouted {
    if {![dict exists $touched $name]} {
        lappend untouched_rerouted $name
    }
}

# Check the result
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_drc.rpt
set markers [$block findMarkerCategory DRC]
set drc [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
set opens [check_wiring]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]

# Write the record and the database
set record [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $record "spare gates used: [llength $used]"
foreach inst $used {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $record "  [$inst getName] [[$inst getMaster] getName] $pins"
}
puts $record "nets touched: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $record "  $name" }
puts $record "nets rerouted: [llength $rerouted]"
foreach name [lsort $rerouted] { puts $record "  $name" }
puts $record "nets rerouted but not touched: [llength $untouched_rerouted]"
foreach name [lsort $untouched_rerouted] { puts $record "  $name" }
puts $record "cells added: [llength $added_cells]"
puts $record "cells moved: [llength $moved_cells]"
foreach name $moved_cells { puts $record "  $name" }
puts $record "drc violations: $drc"
puts $record "wiring faults: $opens"
puts $record "antenna violations: $antennas"
close $record
puts "eco: [llength $rerouted] nets rerouted ([llength $untouched_rerouted] of them untouched), [llength $added_cells] cells added, [llength $moved_cells] moved"
puts "eco: $drc DRC violations, $opens wiring faults, $antennas antenna violations"
puts "eco: runtime [expr {[clock seconds] - $start_time}] s"
if {$drc || $opens || [llength $added_cells] || [llength $moved_cells]} {
    fail "the changed layout is not clean, see $::env(REPORTS_DIR)/eco_changes.txt"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
