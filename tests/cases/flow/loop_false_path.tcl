# Reorder loop excepted: a false path through the wait state of one entry

set_false_path -through [get_pins {u_front.u_reorder.valid[5]$*/Q*}]
