# Engine floorplan with an SRAM facing west
# Usage: openroad runs it with FAULT_IN (the engine's placed DEF), FAULT_OUT (the faulty copy) and
# FLOW_HOME set; TF_MEMORY selects the memory derivative's SRAM, as in the flow.

# Check the settings
foreach name {FAULT_IN FAULT_OUT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "engine_sram_west: FAIL, set $name"
        exit 1
    }
}

# Read the placed engine
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_master fakeram_256x128
if {[info exists ::env(TF_MEMORY)]} {
    set sram_master fakeram7_256x256
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_def $::env(FAULT_IN)
set block [ord::get_db_block]

# Turn the westernmost SRAM to face west in its own place
set west ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {$west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin]} { set west $inst }
}
if {$west eq ""} {
    puts "engine_sram_west: FAIL, no $sram_master in $::env(FAULT_IN)"
    exit 1
}
set x [[$west getBBox] xMin]
set y [[$west getBBox] yMin]
set status [$west getPlacementStatus]
$west setPlacementStatus PLACED
$west setOrient R0
$west setLocation $x $y
$west setPlacementStatus $status
puts "engine_sram_west: [$west getName] turned from MY to [$west getOrient] at ($x, $y), now ([[$west getBBox] xMin], [[$west getBBox] yMin])"
write_def $::env(FAULT_OUT)
exit
