# Top level: the SRAMs, the slice views, modes, exceptions, crossings and port budgets

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "sgm_slice"
lef = "build/sgm_slice/views/sgm_slice.lef"
gds = "build/sgm_slice/6_final.gds"
lib = { slow = "build/sgm_slice/views/sgm_slice_slow.lib", typical = "build/sgm_slice/views/sgm_slice_typ.lib", fast = "build/sgm_slice/views/sgm_slice_fast.lib" }
report = "build/signoff/sgm_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/sgm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgm_top_shift.sdc"]

# Scan chains are stitched after placement; functional mode is compared
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Fabric reset: released on an hclk edge, so it keeps a budget on hclk like the bus
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"

# Scan ports in functional mode: idle, timed as ordinary register paths
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "hclk"
driver = "sg13g2_buf_4"

# Shift mode at 25 MHz: every port gets at least a tenth of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Bits that the register map and the disparity format leave at 0
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]", "disp_data[9]", "disp_data[10]", "disp_data[11]",
         "disp_data[12]", "disp_data[13]", "disp_data[14]", "disp_data[15]"]
reason = "bits 13 to 15 are only the metal revision's, 0 on this die, and disparities of 32 candidates in 1/16 pixel fit in bits 8 to 0"

# Write data bits that no register field takes, and the transfer type's low bit
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "writable fields end at bit 25 and leave bits 13 to 15 free; NONSEQ and SEQ are served alike, so only htrans[1] decides"

# Settings and status crossings: four-phase request and acknowledge through two-stage synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_cdc.acknowledge_reg", "u_settings_cdc.request_reg", "u_status_cdc.acknowledge_reg", "u_status_cdc.request_reg"]
reason = "request and acknowledge of the settings and status handshakes"

# The held words load only when a request starts and stay still until it is acknowledged
[[crossing]]
scheme = "qualified"
from = ["u_settings_cdc.held_data*", "u_status_cdc.held_data*"]
reason = "held data of the handshakes, taken only after the synchronized request"

# Core reset, asynchronous at the pin, into the reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin, released through the synchronizer in the top"
