# After the clock tree

set block [ord::get_db_block]

# Find the leaves of the tree
# A leaf is a net that a buffer drives and that reaches flop clock pins.
proc tree_leaves {block} {
    set leaves {}
    foreach net [$block getNets] {
        set driver ""
        set flops 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [$master getName]]} {
                incr flops
            }
        }
        if {$driver ne "" && $flops > 0} {
            lappend leaves [list $net $driver]
        }
    }
    return $leaves
}

# Hang each SRAM clock pin on the nearest leaf
set leaves [tree_leaves $block]
foreach entry $::sram_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [$driver getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post_cts: no leaf of the $root tree for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts "post_cts: [[$iterm getInst] getName]/clk on [$best getName]"
}

# Time against the built tree
# The port budgets follow the tree's mean arrival, so the constraints are read again once it stands.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
