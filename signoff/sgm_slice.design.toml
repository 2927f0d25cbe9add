# Slice partition: macros, modes and port budgets, shared by the release and its ECO variant

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sgm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgm_slice_shift.sdc"]

# Scan chains are stitched after placement; functional mode is compared
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Port budgets of the slice (interface document, slice ports)
[[timing.port]]
name = "chain_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "nbr_*_left"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "min_*_left"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "nbr_*_offset"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "min_*_up*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cen_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cost_*"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Core reset from the top's synchronizer
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

# Scan ports in the functional mode, where the chain is an idle register path
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 6.0]
load_ff = 20

# Shift mode at 25 MHz: the functional budgets stand, the tightest input one being 1.5 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20
