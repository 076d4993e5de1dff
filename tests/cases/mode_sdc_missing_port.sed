# a budget on a port that the block does not have
$ a\
set_input_delay 4.3000 -clock [get_clocks {clk_core}] -max [get_ports {q_tag[0]}]
