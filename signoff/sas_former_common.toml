# Settings of sas_former that the 115 MHz part and the 125 MHz grade share. The modes are read by grade
# (signoff/modes_115mhz.toml, signoff/modes_125mhz.toml).

# Registers sit at word addresses, so the byte offset of an AXI4-Lite address is not read.
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "byte offset within a 32-bit register word"

# Crossings

# In shift and capture, test_mode takes every reset straight from rst_n, which the tester holds steady
# through the whole scan test, so no release happens while the chains shift or capture.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "resets bypass their synchronizers in shift and capture, and rst_n is static there"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "outside pin, asserted at once and released through a two-flop synchronizer on clk and on ctl_clk"

# tap_trst_n clears the TAP's tck registers at once, as IEEE 1149.1 has it, and is released while
# tck is quiet. Its clk-side registers are released through their own synchronizer (u_tap.u_trst_sync).
[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "TRST of IEEE 1149.1, released while tck is quiet; the clk side is released through u_tap.u_trst_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_instruction", "u_tap.start_toggle"]
reason = "MBIST instruction select and start toggle, from tck into clk"

# The west output clamps gate done and fail with the isolation state, which rst_n sets at any time. Done and
# every fail bit enter tck through two-flop synchronizers, and the TAP takes the fail bits as a set at the first
# edge of the synchronized done, shows done one edge later while it stays high, and clears both at one edge.
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done*", "u_mbist.fail*"]
gated_by = ["u_clock_reset.iso_active"]
reason = "memory test done and fail, from clk into tck through the west output clamp, each through a two-flop synchronizer; the fail bits are steady from three clk cycles before done rises and are taken once, qualified by the synchronized done"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.iso_active"]
to = ["u_tap.*"]
gated_by = ["u_mbist.done*", "u_mbist.fail*"]
reason = "isolation reaches tck only through the clamps of done and fail, into the first stages of their synchronizers, and a fall of either reaches the TAP's register as done and fail cleared at one edge"

# Scan

# The scan ports carry data only in shift, where the tester takes half of its period. The specification
# budgets them in no other mode, so func and mbist give the outside the same half of the core period.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains and the clamps of the switched chains are added after placement"

# Power window: one steady-state scatter interval of the workload run

[power]
mode = "func"
from_ns = "scatter_start_ns"
to_ns = "scatter_end_ns"

# The kit's extra DRC rules run on one core and take most of a whole run at this size. A release of
# over 10,000 cells leaves them out too, so every run does as a release does.
[decks]
extra_rules = false

# Benches of RTL 3's gates: the memory test with a stuck cell in every bank or every ping buffer, and every
# register lane written and read back
[[extra_bench]]
top = "mbist_cells_tb"
files = ["tb/tb_pkg.sv", "tb/axi_lite_master.sv", "tb/tap_driver.sv", "tests/mbist_cells_tb.sv"]
plusargs = ["+stuck_cell=u_bank.u_sram.u_macro:300:37:0 +expect_mbist=3ff", "+stuck_cell=u_bank.u_sram.u_macro:45:12:1 +expect_mbist=3ff",
            "+stuck_cell=u_ping.u_macro:200:20:0 +expect_mbist=c03", "+stuck_cell=u_ping.u_macro:17:3:1 +expect_mbist=c03"]

[[extra_bench]]
top = "register_lanes_tb"
files = ["tb/tb_pkg.sv", "tb/axi_lite_master.sv", "tb/tap_driver.sv", "tests/register_lanes_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# A read of the MBIST register with rst_n falling at 16 offsets into the scan, after a test that found a stuck cell
[[extra_bench]]
top = "mbist_reset_read_tb"
files = ["tb/tb_pkg.sv", "tb/axi_lite_master.sv", "tb/tap_driver.sv", "tests/mbist_reset_read_tb.sv"]
plusargs = ["+stuck_cell=gen_bank[1].u_bank.u_sram.u_macro:300:37:0 +expect_mbist=00b"]
