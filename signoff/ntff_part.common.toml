# Macros, modes, port budgets and crossings of ntff_part

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/ntff_sram_model.sv"]

# the row buffers are in the top, which the partition's testbench builds around it
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/ntff_sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ntff_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntff_part_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ntff_part_bist.sdc"]

# Port budgets of the partition, split at its pins so that they hold in all four placements
# (derived in the Specification, section Clocks and modes).
[[timing.port]]
name = "rdq_*"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "far_rdq_*"
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_2"
load_ff = 15

# In func and bist the scan chains' feedthroughs are a 1.0 ns segment of a chain wire that runs from
# copy to copy through the top, and no scan data is captured (scan_en is 0). The period is split as
# that wire needs it (Specification, Clocks and modes), which leaves the inward return and the onward
# feedthrough less than the link ports' 4.0 ns. The feedthrough's output delay leaves the outer copy's
# scan_in budget 0.1 ns for the wire between them.
[[timing.port]]
name = "ret_scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "ft_scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 2.05]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*scan_out*"
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"
load_ff = 15

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset is released through the partition's own two-flop synchronizer"

# Scan is stitched by the flow after synthesis; functional mode holds it off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "ft_scan_in*", "ft_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained by the flow"
