# Power grid check

# Check each supply net
# check_power_grid fails on any shape or instance pin that does not reach the block's M6 pins.
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

# Check the SRAMs' supply pins
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            error "check_grid: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
puts "check_grid: VDD and VSS pass check_power_grid; every SRAM supply pin is on its net"
