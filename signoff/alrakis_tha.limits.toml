kind = "block"
kit = "sky130hd"

# ceiling at twice the planned 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# static drop is judged with 5 mW in every macro
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_ro"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.3]

# scan shift
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# hit links, west edge
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# queries, north edge
[[timing.port]]
name = "q_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# results, east edge
[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# scan ports, south edge
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# one query a cycle in the sustained workload
[[goal]]
figure = "bench_queries_per_kcycle"
min = 980

# outline at 55% utilization: 1,055,465 um2 of cells and taps at placement of the
# frozen RTL need 1,919,027 um2 of rows; the twelve macros with their halos and
# channels take 3,324,149 um2 beside them
[[goal]]
figure = "die_area_um2"
max = 5250000
