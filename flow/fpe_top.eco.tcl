# ECO on the routed top

# clock-pin slew at the typical corner: sign-off's 60 ps less a margin
set eco_clock_slew_ps 52
set eco_clock_buffer BUFx24_ASAP7_75t_L

# hold margin at the top's own registers and the shards' pins
set eco_hold_margin 8

# cells this close to a change have their nets routed again
set eco_neighbour_um 2.0

# test_mode is held low in the functional mode, so the flow never repaired
# its net; the ECO repairs it with the case analysis lifted
set eco_free_ports {test_mode}
