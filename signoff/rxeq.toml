include = "signoff/rxeq.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

# A flat block of 80,000 cells: the tools get three times their usual time.
patience = 3

[files]
synth = "build/synth/rxeq.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"

# MACROS
# The LEFs are the kit step's run-time copies, with gate area on every input.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxeq.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/rxeq.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# PORTS
# The locked budgets name no driver or load; these are the ones the SDC sets.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In shift mode every data port has the tester's 20 ns.
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_smp.drop_toggle_q", "u_smp.read_gray_q", "u_smp.write_gray_q"]
reason = "Gray pointers of the sample FIFO and its drop toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp.write_restart_q", "u_smp.write_ack_q", "u_smp.write_seen_q", "u_smp.read_restart_q", "u_smp.read_clean_q"]
reason = "the sample FIFO's reset handshake, each flag through a two-flop synchronizer into the other side"

[[crossing]]
scheme = "qualified"
from = ["u_smp.entry_q"]
reason = "sample FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["srst_n"]
to = ["u_smp.u_write_reset.meta_q", "u_smp.u_write_reset.sync_q"]
modes = ["func"]
reason = "the sample reset clears the sample side only, released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_smp.u_core_pin_sync.meta_q"]
modes = ["func"]
reason = "the core reset pin times the sample side's release through a two-flop synchronizer on sclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta_q", "u_core_reset.sync_q", "u_smp.u_read_reset.meta_q", "u_smp.u_read_reset.sync_q"]
modes = ["func"]
reason = "the core reset and the core side of the sample FIFO, each released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_axi_reset.meta_q", "u_axi_reset.sync_q"]
modes = ["func"]
reason = "the AXI reset, released through its synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every AXI response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored"

# POWER
# The grid is fed only at the west and east ends of its met5 straps, pitch
# 68 um, as flow/rxeq/pdn.tcl draws them.
[power]
sources.VDD = [
  ["met5", 1.6, 64.88], ["met5", 4978.4, 64.88], ["met5", 1.6, 132.88], ["met5", 4978.4, 132.88],
  ["met5", 1.6, 200.88], ["met5", 4978.4, 200.88], ["met5", 1.6, 268.88], ["met5", 4978.4, 268.88],
  ["met5", 1.6, 336.88], ["met5", 4978.4, 336.88], ["met5", 1.6, 404.88], ["met5", 4978.4, 404.88],
  ["met5", 1.6, 472.88], ["met5", 4978.4, 472.88], ["met5", 1.6, 540.88], ["met5", 4978.4, 540.88],
  ["met5", 1.6, 608.88], ["met5", 4978.4, 608.88], ["met5", 1.6, 676.88], ["met5", 4978.4, 676.88],
  ["met5", 1.6, 744.88], ["met5", 4978.4, 744.88], ["met5", 1.6, 812.88], ["met5", 4978.4, 812.88],
  ["met5", 1.6, 880.88], ["met5", 4978.4, 880.88], ["met5", 1.6, 948.88], ["met5", 4978.4, 948.88],
  ["met5", 1.6, 1016.88], ["met5", 4978.4, 1016.88], ["met5", 1.6, 1084.88], ["met5", 4978.4, 1084.88],
  ["met5", 1.6, 1152.88], ["met5", 4978.4, 1152.88], ["met5", 1.6, 1220.88], ["met5", 4978.4, 1220.88],
]
sources.VSS = [
  ["met5", 1.6, 30.88], ["met5", 4978.4, 30.88], ["met5", 1.6, 98.88], ["met5", 4978.4, 98.88],
  ["met5", 1.6, 166.88], ["met5", 4978.4, 166.88], ["met5", 1.6, 234.88], ["met5", 4978.4, 234.88],
  ["met5", 1.6, 302.88], ["met5", 4978.4, 302.88], ["met5", 1.6, 370.88], ["met5", 4978.4, 370.88],
  ["met5", 1.6, 438.88], ["met5", 4978.4, 438.88], ["met5", 1.6, 506.88], ["met5", 4978.4, 506.88],
  ["met5", 1.6, 574.88], ["met5", 4978.4, 574.88], ["met5", 1.6, 642.88], ["met5", 4978.4, 642.88],
  ["met5", 1.6, 710.88], ["met5", 4978.4, 710.88], ["met5", 1.6, 778.88], ["met5", 4978.4, 778.88],
  ["met5", 1.6, 846.88], ["met5", 4978.4, 846.88], ["met5", 1.6, 914.88], ["met5", 4978.4, 914.88],
  ["met5", 1.6, 982.88], ["met5", 4978.4, 982.88], ["met5", 1.6, 1050.88], ["met5", 4978.4, 1050.88],
  ["met5", 1.6, 1118.88], ["met5", 4978.4, 1118.88], ["met5", 1.6, 1186.88], ["met5", 4978.4, 1186.88],
]
