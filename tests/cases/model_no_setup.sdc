# Engine constraints without setup checks at the inputs

source [file join [file dirname [info script]] ../../constraints/tf_engine.sdc]

# Cut setup from every data input
# A model written with these constraints has hold tables at its inputs but no setup table, so a
# setup margin has nothing to go into.
set_false_path -setup -from [all_inputs -no_clocks]
