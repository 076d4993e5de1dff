# a budget left as a call of a procedure of the sign-off command
$ a\
set_input_delay 4.3000 {*}[at_mean_arrival clk_core] -max [get_ports {q_valid}]
