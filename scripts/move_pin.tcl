# ---------------------------------------------------------------------------
# move_pin.tcl  Copy of a database with one pin moved
# ---------------------------------------------------------------------------
read_db $env(MOVE_FROM)
place_pin -pin_name $env(MOVE_PIN) -layer M5 -location {20 0} -pin_size {0.024 0.2} -force_to_die_boundary
write_db $env(MOVE_TO)
