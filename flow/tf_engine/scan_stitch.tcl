# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chains $::env(SCAN_CHAINS)

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
if {[llength $flops] < $chains} {
    error "scan_stitch: [llength $flops] scan flops for $chains chains"
}

# Order the flops in bands from north to south
# Bands of 16 rows are walked east to west and back again, so that neighbours in a chain are neighbours
# on the die.
set band_height [expr {16 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set ordered {}
foreach flop $flops {
    lassign $flop inst x y
    set band [expr {([$core yMax] - $y) / $band_height}]
    set key [expr {$band % 2 ? $x : -$x}]
    lappend ordered [list $band $key $inst]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# Name a new cell or net after a port
# Brackets inside a name, as in scan_in[2]_buffered, read as a bus index in the parasitics file, so
# the timer left such nets without their wires; the new names carry the index without brackets.
proc port_name {bterm suffix} {
    return "[string map {[ _ ] {}} [$bterm getName]]_$suffix"
}

# Put a buffer at a scan port
# The flow buffered the other ports before the chains existed; these get the same cell beside the pin.
proc port_buffer {bterm input output} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] [port_name $bterm port_buffer]]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Find the net that carries a scan input past its buffer
proc port_net {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    set buffered [odb::dbNet_create $block [port_name $bterm buffered]]
    port_buffer $bterm $net $buffered
    return $buffered
}

# Find a flop's output net
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    return [$iterm getNet]
}

# Drive an output port from a net
# A port buffer stays and takes its input from the chain's last flop in place of the tie cell; a port
# without one gets one.
proc drive_port {bterm net} {
    set sink $bterm
    set tied [$bterm getNet]
    while {$tied ne "NULL"} {
        set driver ""
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set sink [$driver findITerm A]
        set tied [$sink getNet]
    }
    if {$tied ne "NULL"} {
        if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
            error "scan_stitch: [$bterm getName] is driven by logic, not by a tie cell"
        }
    }
    $sink disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
    }
    if {$sink eq $bterm} {
        set port [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $port
        port_buffer $bterm $net $port
    } else {
        $sink connect $net
    }
}

# Stitch the chains
# Each chain takes an equal share of the ordered flops; SDFH has only QN, so every stage inverts.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set total [llength $ordered]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set previous [port_net [$block findBTerm "scan_in\[$chain\]"]]
    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $ordered $index 2]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        puts $report "$chain [$inst getName]"
        set previous [output_net $inst]
    }
    drive_port [$block findBTerm "scan_out\[$chain\]"] $previous
    puts "scan_stitch: chain $chain holds [expr {$last - $first + 1}] flops"
}
close $report
