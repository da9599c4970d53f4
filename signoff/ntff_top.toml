include = "signoff/ntff_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/ntff_top/results/ihp-sg13g2/ntff_top/base/1_2_yosys.v"
odb = "build/flow/ntff_top/results/ihp-sg13g2/ntff_top/base/6_final.odb"
gds = "build/flow/ntff_top/results/ihp-sg13g2/ntff_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "ntff_part"
lef = "build/flow/ntff_top/part_views/ntff_part.lef"
gds = "build/flow/ntff_part/results/ihp-sg13g2/ntff_part/base/6_final.gds"
lib = { slow = "build/flow/ntff_top/part_views/ntff_part_slow.lib", typical = "build/flow/ntff_top/part_views/ntff_part_typ.lib", fast = "build/flow/ntff_top/part_views/ntff_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ntff_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntff_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ntff_top_bist.sdc"]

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
