include = "signoff/rxeq.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/synth/rxeq.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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

# MACRO PINS
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "0.04 ns is the edge of the SRAM characterization table, which no cell meets at ss"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_smp.drop_toggle_q", "u_smp.read_gray_q", "u_smp.write_gray_q"]
reason = "Gray pointers of the sample FIFO and its drop toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_smp.entry_q"]
reason = "sample FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["srst_n"]
to = ["u_smp.u_read_reset.meta_q", "u_smp.u_read_reset.sync_q", "u_smp.u_write_reset.meta_q", "u_smp.u_write_reset.sync_q"]
modes = ["func"]
reason = "either reset clears both sides of the sample FIFO, each released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta_q", "u_core_reset.sync_q", "u_smp.u_read_reset.meta_q", "u_smp.u_read_reset.sync_q", "u_smp.u_write_reset.meta_q", "u_smp.u_write_reset.sync_q"]
modes = ["func"]
reason = "the core reset and both sides of the sample FIFO, each released through its own synchronizer"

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
