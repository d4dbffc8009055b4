# Functional constraints with a reset bound too tight to meet

source [file join [file dirname [info script]] ../../constraints/tf_top.func.sdc]

# Cut the rst_n to hit_ready bound to 400 ps beyond the output delay
# The routed path alone takes about 350 ps inside the die at SS, after an input delay of about 450 ps.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_max_delay -ignore_clock_latency [expr {355 + 400}] -from [get_ports rst_n] -to [get_ports hit_ready]
}
