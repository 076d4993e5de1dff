# one flat level with twelve macros
patience = 3

# the layout uses copies of the SRAM abstracts with antenna gate areas on their inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
corners = ["ss_100C_1v60", "ff_n40C_1v95"]

# clock and reset pins take the ports' driver
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_2"

# in shift the tester holds and strobes the functional ports with the test pins' budget
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "q_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ro_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# in operation the scan ports carry no function and take their domain's interface budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# clk_scan behind each root mux, one clock for each tree
[[timing.clock]]
name = "scan_*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns, which is past their own tables and met by no cell, so they are held to the constraints' 0.5 ns"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "rst_ro_n"]
modes = ["func"]
reason = "each reset pin is taken as data by the first stage of its domain's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage3", "u_ro_reset.stage3"]
reason = "the write side of each FIFO group takes the read domain's synchronised reset through a synchroniser of its own, to ask for a clear while both domains are in reset"

[[crossing]]
scheme = "synchroniser"
from = ["*.clear_request", "*.clear_ack"]
reason = "request and answer of the FIFO clear handshake, levels that stay until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray", "*.rd_gray"]
reason = "Gray-coded FIFO pointers, which change in one bit at a time"

[[crossing]]
scheme = "qualified"
from = ["*.u_word*.word"]
reason = "FIFO words, which are read only behind the synchronised write pointer and never change while they are read"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n", "rst_ro_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so in shift the tester drives the register resets straight from the pins"

# Three runs stand here because sign-off takes at most twelve runs in one bench. They count
# for coverage and mutants, and make check-bench-runs runs them on the RTL in CI and in make
# signoff.
[[extra_bench]]
top = "alrakis_tha_tb"
files = ["tb/tha_model.sv", "tb/alrakis_tha_tb.sv"]
plusargs = ["+test=reset_ro_refill", "+test=silent_held", "+test=long_wait"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after placement"

# The block is fed only at its edge, from the supply pins at both ends of the
# met4 and met5 straps. scripts/supply_feeds.tcl prints these from the layout.
[power]
mode = "func"
sources.VPWR = [
  ["met4", 45.52, 2.00],
  ["met4", 45.52, 2459.60],
  ["met4", 125.52, 2.00],
  ["met4", 125.52, 2459.60],
  ["met4", 205.52, 2.00],
  ["met4", 205.52, 2459.60],
  ["met4", 285.52, 2.00],
  ["met4", 285.52, 2459.60],
  ["met4", 365.52, 2.00],
  ["met4", 365.52, 2459.60],
  ["met4", 445.52, 2.00],
  ["met4", 445.52, 2459.60],
  ["met4", 525.52, 2.00],
  ["met4", 525.52, 2459.60],
  ["met4", 605.52, 2.00],
  ["met4", 605.52, 2459.60],
  ["met4", 685.52, 2.00],
  ["met4", 685.52, 2459.60],
  ["met4", 765.52, 2.00],
  ["met4", 765.52, 2459.60],
  ["met4", 845.52, 2.00],
  ["met4", 845.52, 2459.60],
  ["met4", 925.52, 2.00],
  ["met4", 925.52, 2459.60],
  ["met4", 1005.52, 2.00],
  ["met4", 1005.52, 2459.60],
  ["met4", 1085.52, 2.00],
  ["met4", 1085.52, 2459.60],
  ["met4", 1165.52, 2.00],
  ["met4", 1165.52, 2459.60],
  ["met4", 1245.52, 2.00],
  ["met4", 1245.52, 2459.60],
  ["met4", 1325.52, 2.00],
  ["met4", 1325.52, 2459.60],
  ["met4", 1405.52, 2.00],
  ["met4", 1405.52, 2459.60],
  ["met4", 1485.52, 2.00],
  ["met4", 1485.52, 2459.60],
  ["met4", 1565.52, 2.00],
  ["met4", 1565.52, 2459.60],
  ["met4", 1645.52, 2.00],
  ["met4", 1645.52, 2459.60],
  ["met4", 1725.52, 2.00],
  ["met4", 1725.52, 2459.60],
  ["met4", 1805.52, 2.00],
  ["met4", 1805.52, 2459.60],
  ["met4", 1885.52, 2.00],
  ["met4", 1885.52, 2459.60],
  ["met4", 1965.52, 2.00],
  ["met4", 1965.52, 2459.60],
  ["met4", 2045.52, 2.00],
  ["met4", 2045.52, 2459.60],
  ["met5", 2.00, 35.44],
  ["met5", 2.00, 95.44],
  ["met5", 2.00, 155.44],
  ["met5", 2.00, 215.44],
  ["met5", 2.00, 275.44],
  ["met5", 2.00, 335.44],
  ["met5", 2.00, 395.44],
  ["met5", 2.00, 455.44],
  ["met5", 2.00, 515.44],
  ["met5", 2.00, 575.44],
  ["met5", 2.00, 635.44],
  ["met5", 2.00, 695.44],
  ["met5", 2.00, 755.44],
  ["met5", 2.00, 815.44],
  ["met5", 2.00, 875.44],
  ["met5", 2.00, 935.44],
  ["met5", 2.00, 995.44],
  ["met5", 2.00, 1055.44],
  ["met5", 2.00, 1115.44],
  ["met5", 2.00, 1175.44],
  ["met5", 2.00, 1235.44],
  ["met5", 2.00, 1295.44],
  ["met5", 2.00, 1355.44],
  ["met5", 2.00, 1415.44],
  ["met5", 2.00, 1475.44],
  ["met5", 2.00, 1535.44],
  ["met5", 2.00, 1595.44],
  ["met5", 2.00, 1655.44],
  ["met5", 2.00, 1715.44],
  ["met5", 2.00, 1775.44],
  ["met5", 2.00, 1835.44],
  ["met5", 2.00, 1895.44],
  ["met5", 2.00, 1955.44],
  ["met5", 2.00, 2015.44],
  ["met5", 2.00, 2075.44],
  ["met5", 2.00, 2135.44],
  ["met5", 2.00, 2195.44],
  ["met5", 2.00, 2255.44],
  ["met5", 2.00, 2315.44],
  ["met5", 2.00, 2375.44],
  ["met5", 2.00, 2435.44],
  ["met5", 2118.14, 35.44],
  ["met5", 2118.14, 95.44],
  ["met5", 2118.14, 155.44],
  ["met5", 2118.14, 215.44],
  ["met5", 2118.14, 275.44],
  ["met5", 2118.14, 335.44],
  ["met5", 2118.14, 395.44],
  ["met5", 2118.14, 455.44],
  ["met5", 2118.14, 515.44],
  ["met5", 2118.14, 575.44],
  ["met5", 2118.14, 635.44],
  ["met5", 2118.14, 695.44],
  ["met5", 2118.14, 755.44],
  ["met5", 2118.14, 815.44],
  ["met5", 2118.14, 875.44],
  ["met5", 2118.14, 935.44],
  ["met5", 2118.14, 995.44],
  ["met5", 2118.14, 1055.44],
  ["met5", 2118.14, 1115.44],
  ["met5", 2118.14, 1175.44],
  ["met5", 2118.14, 1235.44],
  ["met5", 2118.14, 1295.44],
  ["met5", 2118.14, 1355.44],
  ["met5", 2118.14, 1415.44],
  ["met5", 2118.14, 1475.44],
  ["met5", 2118.14, 1535.44],
  ["met5", 2118.14, 1595.44],
  ["met5", 2118.14, 1655.44],
  ["met5", 2118.14, 1715.44],
  ["met5", 2118.14, 1775.44],
  ["met5", 2118.14, 1835.44],
  ["met5", 2118.14, 1895.44],
  ["met5", 2118.14, 1955.44],
  ["met5", 2118.14, 2015.44],
  ["met5", 2118.14, 2075.44],
  ["met5", 2118.14, 2135.44],
  ["met5", 2118.14, 2195.44],
  ["met5", 2118.14, 2255.44],
  ["met5", 2118.14, 2315.44],
  ["met5", 2118.14, 2375.44],
  ["met5", 2118.14, 2435.44],
  ["met5", 2119.34, 2435.44],
]
sources.VGND = [
  ["met4", 85.52, 2.00],
  ["met4", 85.52, 2459.60],
  ["met4", 165.52, 2.00],
  ["met4", 165.52, 2459.60],
  ["met4", 245.52, 2.00],
  ["met4", 245.52, 2459.60],
  ["met4", 325.52, 2.00],
  ["met4", 325.52, 2459.60],
  ["met4", 405.52, 2.00],
  ["met4", 405.52, 2459.60],
  ["met4", 485.52, 2.00],
  ["met4", 485.52, 2459.60],
  ["met4", 565.52, 2.00],
  ["met4", 565.52, 2459.60],
  ["met4", 645.52, 2.00],
  ["met4", 645.52, 2459.60],
  ["met4", 725.52, 2.00],
  ["met4", 725.52, 2459.60],
  ["met4", 805.52, 2.00],
  ["met4", 805.52, 2459.60],
  ["met4", 885.52, 2.00],
  ["met4", 885.52, 2459.60],
  ["met4", 965.52, 2.00],
  ["met4", 965.52, 2459.60],
  ["met4", 1045.52, 2.00],
  ["met4", 1045.52, 2459.60],
  ["met4", 1125.52, 2.00],
  ["met4", 1125.52, 2459.60],
  ["met4", 1205.52, 2.00],
  ["met4", 1205.52, 2459.60],
  ["met4", 1285.52, 2.00],
  ["met4", 1285.52, 2459.60],
  ["met4", 1365.52, 2.00],
  ["met4", 1365.52, 2459.60],
  ["met4", 1445.52, 2.00],
  ["met4", 1445.52, 2459.60],
  ["met4", 1525.52, 2.00],
  ["met4", 1525.52, 2459.60],
  ["met4", 1605.52, 2.00],
  ["met4", 1605.52, 2459.60],
  ["met4", 1685.52, 2.00],
  ["met4", 1685.52, 2459.60],
  ["met4", 1765.52, 2.00],
  ["met4", 1765.52, 2459.60],
  ["met4", 1845.52, 2.00],
  ["met4", 1845.52, 2459.60],
  ["met4", 1925.52, 2.00],
  ["met4", 1925.52, 2459.60],
  ["met4", 2005.52, 2.00],
  ["met4", 2005.52, 2459.60],
  ["met4", 2085.52, 2.00],
  ["met4", 2085.52, 2459.60],
  ["met5", 2.00, 65.44],
  ["met5", 2.00, 125.44],
  ["met5", 2.00, 185.44],
  ["met5", 2.00, 245.44],
  ["met5", 2.00, 305.44],
  ["met5", 2.00, 365.44],
  ["met5", 2.00, 425.44],
  ["met5", 2.00, 485.44],
  ["met5", 2.00, 545.44],
  ["met5", 2.00, 605.44],
  ["met5", 2.00, 665.44],
  ["met5", 2.00, 725.44],
  ["met5", 2.00, 785.44],
  ["met5", 2.00, 845.44],
  ["met5", 2.00, 905.44],
  ["met5", 2.00, 965.44],
  ["met5", 2.00, 1025.44],
  ["met5", 2.00, 1085.44],
  ["met5", 2.00, 1145.44],
  ["met5", 2.00, 1205.44],
  ["met5", 2.00, 1265.44],
  ["met5", 2.00, 1325.44],
  ["met5", 2.00, 1385.44],
  ["met5", 2.00, 1445.44],
  ["met5", 2.00, 1505.44],
  ["met5", 2.00, 1565.44],
  ["met5", 2.00, 1625.44],
  ["met5", 2.00, 1685.44],
  ["met5", 2.00, 1745.44],
  ["met5", 2.00, 1805.44],
  ["met5", 2.00, 1865.44],
  ["met5", 2.00, 1925.44],
  ["met5", 2.00, 1985.44],
  ["met5", 2.00, 2045.44],
  ["met5", 2.00, 2105.44],
  ["met5", 2.00, 2165.44],
  ["met5", 2.00, 2225.44],
  ["met5", 2.00, 2285.44],
  ["met5", 2.00, 2345.44],
  ["met5", 2.00, 2405.44],
  ["met5", 2118.14, 65.44],
  ["met5", 2118.14, 125.44],
  ["met5", 2118.14, 185.44],
  ["met5", 2118.14, 245.44],
  ["met5", 2118.14, 305.44],
  ["met5", 2118.14, 365.44],
  ["met5", 2118.14, 425.44],
  ["met5", 2118.14, 485.44],
  ["met5", 2118.14, 545.44],
  ["met5", 2118.14, 605.44],
  ["met5", 2118.14, 665.44],
  ["met5", 2118.14, 725.44],
  ["met5", 2118.14, 785.44],
  ["met5", 2118.14, 845.44],
  ["met5", 2118.14, 905.44],
  ["met5", 2118.14, 965.44],
  ["met5", 2118.14, 1025.44],
  ["met5", 2118.14, 1085.44],
  ["met5", 2118.14, 1145.44],
  ["met5", 2118.14, 1205.44],
  ["met5", 2118.14, 1265.44],
  ["met5", 2118.14, 1325.44],
  ["met5", 2118.14, 1385.44],
  ["met5", 2118.14, 1445.44],
  ["met5", 2118.14, 1505.44],
  ["met5", 2118.14, 1565.44],
  ["met5", 2118.14, 1625.44],
  ["met5", 2118.14, 1685.44],
  ["met5", 2118.14, 1745.44],
  ["met5", 2118.14, 1805.44],
  ["met5", 2118.14, 1865.44],
  ["met5", 2118.14, 1925.44],
  ["met5", 2118.14, 1985.44],
  ["met5", 2118.14, 2045.44],
  ["met5", 2118.14, 2105.44],
  ["met5", 2118.14, 2165.44],
  ["met5", 2118.14, 2225.44],
  ["met5", 2118.14, 2285.44],
  ["met5", 2118.14, 2345.44],
  ["met5", 2118.14, 2405.44],
  ["met5", 2119.34, 2405.44],
]
