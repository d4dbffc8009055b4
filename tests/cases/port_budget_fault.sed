# Tighten one engine input's functional budget from 450 ps to 400 ps
/-max .*\[get_ports {cmb_valid}\]$/s/^set_input_delay 450\.0000 /set_input_delay 400.0000 /
