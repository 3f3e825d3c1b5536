include = "signoff/rxeq.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/synth/rxeq.v"
def = "build/flow/3_place.def"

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
ports = ["scan_out*"]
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
