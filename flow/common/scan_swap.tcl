# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin
# A new scan flop keeps the old flop's name, data, clock and output nets; SE goes to scan_en, and SI
# stays open until the chains are stitched by location after global placement. The reset
# synchronizers' flops clear at the reset pin, and no scan flop has an asynchronous clear, so they
# stay plain: test_mode bypasses their outputs in shift.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
        if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match ICG* $master] || [string match SDFH* $master]} continue
        if {[string match DFFASRHQN* $master] && [regexp {_reset\.sync_stage[12]} [$inst getName]]} {
            lappend kept [$inst getName]
            continue
        }
        error "scan_swap: $master [$inst getName] has no scan twin"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops, [llength $kept] reset synchronizer flops kept plain"
foreach name [lsort $kept] {
    puts "scan_swap: kept $name"
}
