# Macros, modes, port budgets, crossings and faults of ntff_top

# The SRAMs are simulated by a model written from their datasheets. Unlike the kit's model, it
# reports an enable next to a change of *_BIST_EN, returns an undefined word when both ports
# meet on one word, and can hold one bit stuck (+sram_stuck).
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/ntff_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/ntff_sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ntff_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntff_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ntff_top_bist.sdc"]

# The APB bridge crosses between pclk and clk by a four-phase handshake: req_n and ack_n each
# pass a two-flop synchronizer, and the request and response words are held steady from before
# the edge that is synchronized until after the edge that answers it (Specification, section
# Clocks and modes).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_n", "u_apb_bridge.ack_n"]
reason = "four-phase handshake of the APB bridge, one two-flop synchronizer each way"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_addr", "u_apb_bridge.req_wdata", "u_apb_bridge.req_write"]
to = ["u_apb_bridge.bus_addr", "u_apb_bridge.bus_wdata", "u_apb_bridge.bus_write"]
reason = "request words loaded by the pclk side with each request and never reset, so they hold until the next request, through an APB reset too; clk loads them after the synchronized req_n"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.rsp_rdata", "u_apb_bridge.rsp_slverr"]
to = ["u_apb_bridge.apb_rdata", "u_apb_bridge.apb_slverr"]
reason = "response words held by the clk side until req_n rises; pclk loads them after the synchronized ack_n"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.*", "u_core_reset_apb_sync.u_sync.*"]
modes = ["func", "bist"]
reason = "the core reset is released through two-flop synchronizers in clk and in pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func", "bist"]
reason = "the APB reset is released through a two-flop synchronizer in pclk"

# Each partition releases rst_n through its own two-flop synchronizer, which the partition's
# sign-off judges; at this level the partition is a macro and its inside is not searched.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*.rst_n"]
modes = ["func", "bist"]
reason = "raw core reset to each partition's rst_n pin, synchronized inside the partition (crossings of the ntff_part sign-off)"

# The bus is word-addressed, and the bridge starts at the setup phase of an access, so the
# byte-address bits and the enable are not read (Interface, section APB port).
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_enable"]
reason = "word-addressed bus; the four-phase bridge takes the access at its setup phase and answers no earlier than the access phase"

# Scan is stitched by the flow after synthesis; functional mode holds it off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chained by the flow"

# The specification gives budgets for the face, readout and APB ports. The interrupt and the
# BIST handshake are registered on both sides within the chip's own clk domain, so each
# side gets half of the period.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

# The update-latency script must see a near bank whose balance register is skipped.
[[fault]]
patch = "tests/cases/near_bank_skips_balance.patch"
command = "bash scripts/latency.sh"
says = "LATENCY FAIL"

# The kit's extra rule set (its maximum runset) is left out at the top, as sign-off does at a release
# of over 10,000 cells. In run r28 its latch-up pair LU.c and LU.c1 had not ended after 107 minutes on
# one thread over the flat 10.4 mm2 strip, where the partition's own DRC runs the whole set in at most
# 17 minutes a rule file on its layout. The main rule set runs in full.
[decks]
extra_rules = false
