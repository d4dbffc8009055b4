# Engine power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 rails and M2 followpins under M5 and M6 straps; the M6 straps are the block's supply pins. The
# M5 pairs stand every 2.7 um: at 5.4 um the workload's static drop reached 0.54% beside the SRAM
# block, over the engine's 0.5% share, and the rails between straps carried most of it.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAM's supply pins are M4 bars across its width; the core's M5 straps pass over them. The
# memory derivative's build sets TF_MEMORY, and its engine holds 256 x 256 SRAMs.
set sram_master fakeram_256x128
if {[info exists ::env(TF_MEMORY)]} {
    set sram_master fakeram7_256x256
}
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
