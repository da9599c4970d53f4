include = "signoff/ntff_part.limits.toml"
design = "designs/ntff_part.json"
patience = 2

[files]
synth = "build/flow/ntff_part/results/ihp-sg13g2/ntff_part/base/1_2_yosys.v"
odb = "build/flow/ntff_part/results/ihp-sg13g2/ntff_part/base/6_final.odb"
gds = "build/flow/ntff_part/results/ihp-sg13g2/ntff_part/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# the row buffers are in the top, which the partition's testbench builds around it
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ntff_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntff_part_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ntff_part_bist.sdc"]
