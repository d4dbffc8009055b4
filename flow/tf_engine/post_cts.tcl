# After the clock tree

set block [ord::get_db_block]

# Find the leaves of the ungated tree
# The walk starts at the SRAMs' own clock net and follows buffers only, so a leaf behind a clock
# gate, whose clock stops with its enable, is never taken. A leaf is a net that a buffer drives and
# that reaches flop clock pins.
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* $master]} {
                incr flops
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && $flops > 0} {
            lappend leaves [list $net $driver]
        }
    }
    return $leaves
}

# Hang each SRAM clock pin on the register tree
# A leaf buffer of its own, driven from the net above the nearest leaf, gives the SRAM the flops'
# latency without loading their leaf; an SRAM clock pin on a flop leaf raised its slew past 60 ps.
set db [ord::get_db]
set buffer_master [$db findMaster $::env(CTS_BUF_LIST)]
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry iterm root
    set leaves [tree_leaves [$block findNet $root]]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [$driver getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post_cts: no leaf of the $root tree for [[$iterm getInst] getName]"
    }
    set parent [[$best findITerm A] getNet]

    # Clock the memory derivative's SRAMs two levels further up
    # Each of its write-data registers drives two SRAM pins through one inverter, where four SRAMs
    # had a buffer tree, so at the flops' latency three of four write-data pins took two or three
    # hold buffers for the SRAM's 50 ps hold. Two levels up clocks the SRAMs about 25 ps before
    # the flops' mean at the fast corner and 50 ps at the slow one. Every SRAM input comes from a
    # register and kept over 350 ps of setup slack at the slow corner, and the read paths gain.
    if {[info exists ::env(TF_MEMORY)]} {
        for {set level 0} {$level < 2} {incr level} {
            foreach pin [$parent getITerms] {
                set above [$pin getInst]
                if {[$pin isOutputSignal] && [string match BUF* [[$above getMaster] getName]]} {
                    set parent [[$above findITerm A] getNet]
                    break
                }
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts "post_cts: [[$iterm getInst] getName]/clk on sram_clock_buffer_$index beside [$best getName], from [$parent getName] of the $root tree"
    incr index
}
global_connect
detailed_placement

# Time against the built tree
# The port budgets follow the tree's mean arrival, so the constraints are read again once it stands.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the combination input's bits delay cells as port buffers
source $::env(PORT_DELAY_TCL)
port_delay_buffers {cmb_data[*] cmb_kind[*]} $::env(PORT_DELAY_CELL)
detailed_placement
estimate_parasitics -placement

# Order the scan chains by clock arrival
# Stitched by place before the tree stood, neighbours in a chain could sit on far branches of the tree,
# and hold repair put most of its buffers on scan inputs.
source $::env(SCAN_ORDER_TCL)
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} { lappend chains $chain }
set flops {}
foreach chain $chains { lappend flops {*}[lindex [scan_chain_trace $chain] 1] }
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
scan_order_chains $chains [scan_units $flops] clk $::env(SCAN_ORDER_TOLERANCE) $report
close $report
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the new cells' supplies
global_connect
