# Top grid: rails, M7 straps, M8 and M9 mesh under the bumps, drops onto the engines
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] bumps.tcl]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Geometry from the floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set engine_master [[ord::get_db] findMaster tf_engine]
set plan [outline_plan [expr {double([$engine_master getWidth]) / $dbu}] \
  [expr {double([$engine_master getHeight]) / $dbu}]]

# Cell rails
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 pairs every 5.4 um, one pair centred in the spine, over the engines' M6 pins
lassign [outline_m7_straps $plan] m7_offset m7_width m7_pair
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pair - $m7_width}] -pitch 5.4 -offset $m7_offset -starts_with POWER

# M8 pairs every 10 um
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -starts_with POWER

# M9 straps under the bump pads, two for each pad column of its rail
foreach net {VDD VSS} {
  set centre [bump_first_column $die_width $net]
  foreach side {-1 1} {
    set x [expr {$centre + $side * $::bump_strap_offset}]
    add_pdn_stripe -grid top -layer M9 -nets $net -width $::bump_strap_width -pitch $::bump_pitch -offset $x
  }
}

# Vias; V6, V7 and V8 arrays spaced as the rule deck asks
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Drops onto each engine's M6 supply pins
define_pdn_grid -name engines -macro -cells tf_engine -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}
