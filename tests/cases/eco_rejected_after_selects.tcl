# Half cut for guessed fits: first version, kept as a failing case (setup missed at SS)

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

# Find the context head's cut bits
# Cut bit k is the cone gate that reads both context entries' bit 21+k, a select between their
# inverted outputs: Y = !((A1 | A2) & (B1 | B2)). Pin pairs A and B give the read pointer's two
# polarities beside the entries.
proc partner {pin} {
    return [string map {1 2 2 1} $pin]
}
set cut_nets {}
set cut_selects {}
for {set bit 0} {$bit < 10} {incr bit} {
    set entry0 [net_of [register "u_fit_sequencer.context_entry0\[[expr {21 + $bit}]\]"] QN]
    set entry1 [net_of [register "u_fit_sequencer.context_entry1\[[expr {21 + $bit}]\]"] QN]
    set found {}
    dict for {name inst} $cone {
        set inputs [dict create]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set inputs [[$iterm getNet] getName] [[$iterm getMTerm] getName]
            }
        }
        if {[dict exists $inputs [$entry0 getName]] && [dict exists $inputs [$entry1 getName]]} {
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
    lappend cut_nets [net_of $select Y]
    lappend cut_selects $select
    puts "eco: cut\[$bit\] is [[net_of $select Y] getName] from [$select getName]"
}

# Find the read pointer in both polarities
# In the select of cut bit 9, the pin paired with entry 0 carries the pointer itself, the pin paired
# with entry 1 its complement.
set select [lindex $cut_selects 9]
set entry0 [net_of [register {u_fit_sequencer.context_entry0[30]}] QN]
set entry1 [net_of [register {u_fit_sequencer.context_entry1[30]}] QN]
foreach iterm [$select getITerms] {
    if {[$iterm getNet] eq $entry0} { set pointer [net_of $select [partner [[$iterm getMTerm] getName]]] }
    if {[$iterm getNet] eq $entry1} { set pointer_n [net_of $select [partner [[$iterm getMTerm] getName]]] }
}
set guessed0_n [net_of [register {u_fit_sequencer.context_entry0[0]}] QN]
set guessed1_n [net_of [register {u_fit_sequencer.context_entry1[0]}] QN]
puts "eco: read pointer [$pointer getName], inverted [$pointer_n getName]"
puts "eco: guessed flags inverted [$guessed0_n getName] [$guessed1_n getName]"

# Find the comparator's cut pins
set cut_pins {}
foreach net $cut_nets {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            if {![dict exists $cone [[$iterm getInst] getName]]} {
                fail "[$net getName] also feeds [[$iterm getInst] getName], outside the verdict cone"
            }
            lappend pins $iterm
        }
    }
    lappend cut_pins $pins
}

# Rank the spare clusters by distance from the comparator
set xs {}
set ys {}
foreach pins $cut_pins {
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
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
puts "eco: comparator at ([expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]), spare clusters by distance: [join [lmap cluster $clusters {format {%s %.1f um} $cluster [expr {[dict get $distance $cluster] / double($dbu)}]}] {, }]"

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

# Build the guessed flag and its complement
# The flag is the context head's bit 0, selected from the entries' inverted outputs by the read
# pointer: AOI22 gives !((pointer & !entry1) | (!pointer & !entry0)).
set guessed [new_net eco_guessed]
set guessed_n [new_net eco_guessed_n]
wire_spare [take AOI22x1] [list A1 $pointer A2 $guessed1_n B1 $pointer_n B2 $guessed0_n Y $guessed]
wire_spare [take INVx1] [list A $guessed Y $guessed_n]

# Build the effective cut
# Bit i takes cut bit i+1 for a guessed fit and bit i otherwise, from an AO22 or an AOI22 and
# inverter, whichever the nearer cluster has; bit 9 is cut bit 9 of a fit that is not guessed.
set effective {}
set report {}
for {set bit 0} {$bit < 9} {incr bit} {
    set net [new_net eco_cut_$bit]
    set low [lindex $cut_nets $bit]
    set high [lindex $cut_nets [expr {$bit + 1}]]
    set single [nearest AO22x1]
    set pair [nearest {AOI22x1 INVx1}]
    if {$single eq "" && $pair eq ""} {
        fail "no spare gates left for effective cut bit $bit"
    }
    if {$pair eq "" || ($single ne "" && [dict get $distance $single] <= [dict get $distance $pair])} {
        set gate [take AO22x1]
        wire_spare $gate [list A1 $guessed_n A2 $low B1 $guessed B2 $high Y $net]
        lappend report "eco: effective cut\[$bit\] from [$gate getName]"
    } else {
        lassign [take {AOI22x1 INVx1}] gate inverter
        set inverted [new_net eco_cut_${bit}_n]
        wire_spare $gate [list A1 $guessed_n A2 $low B1 $guessed B2 $high Y $inverted]
        wire_spare $inverter [list A $inverted Y $net]
        lappend report "eco: effective cut\[$bit\] from [$gate getName] and [$inverter getName]"
    }
    lappend effective $net
}
set net [new_net eco_cut_9]
set inverted [new_net eco_cut_9_n]
lassign [take {NAND2x1 INVx1}] gate inverter
wire_spare $gate [list A $guessed_n B [lindex $cut_nets 9] Y $inverted]
wire_spare $inverter [list A $inverted Y $net]
lappend report "eco: effective cut\[9\] from [$gate getName] and [$inverter getName]"
lappend effective $net
puts [join $report \n]

# Move the comparator's cut pins onto the effective cut
set moved 0
for {set bit 0} {$bit < 10} {incr bit} {
    foreach iterm [lindex $cut_pins $bit] {
        $iterm disconnect
        $iterm connect [lindex $effective $bit]
        incr moved
    }
}
puts "eco: $moved comparator pins moved, [llength $used] spare gates used"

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
