# Before filler placement

# Remove the channels' density caps
# The filler placer leaves a capped area empty, which would leave the channel rows unfilled.
set block [ord::get_db_block]
set count 0
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr count
}
puts "pre_fill: $count placement blockages removed"

# The memory derivative: faster twins on the path from the register behind res_valid to its pin
# The derivative's synthesis and placement gave that register an RVT flop and a weak inverter on a
# long wire, 49 ps slower from the engine's clock pin to res_valid than release 1.1's engine. The
# derivative keeps release 1.1's frozen top, whose merge input gate behind u_engine_3 then missed
# setup by 5.4 ps at SS. Walking back from the pin past the port buffer, each logic cell takes its
# SLVT twin and the register its LVT twin, all of the same footprint, so no cell moves and no wire
# changes.
if {[info exists ::env(TF_MEMORY)] && $::env(TF_MEMORY) eq "sram256"} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    proc pre_fill_driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return $iterm }
        }
        return ""
    }
    set bterm [$block findBTerm res_valid]
    if {$bterm eq "NULL"} { error "pre_fill: no pin res_valid" }
    set iterm [pre_fill_driver [$bterm getNet]]
    set swapped {}
    for {set depth 0} {$iterm ne "" && $depth < 4} {incr depth} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$depth > 0} {
            if {[string match SDFH* $master]} {
                set twin [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]
            } else {
                set twin [regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL]
            }
            if {$twin ne $master} {
                set twin_master [$db findMaster $twin]
                if {$twin_master eq "NULL"} { error "pre_fill: no master $twin" }
                $inst swapMaster $twin_master
                lappend swapped "[$inst getName] $master -> $twin"
            }
        }
        if {[string match SDFH* $master]} break
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs $input }
        }
        if {[llength $inputs] != 1} { error "pre_fill: [$inst getName] on res_valid's path has [llength $inputs] inputs" }
        set iterm [pre_fill_driver [[lindex $inputs 0] getNet]]
    }
    if {![string match SDFH* $master]} { error "pre_fill: no register found behind res_valid" }
    puts "pre_fill: res_valid's path, [llength $swapped] cells swapped: [join $swapped {; }]"
}
