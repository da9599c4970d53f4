include = ["signoff/ntff_top.limits.toml", "signoff/ntff_top.common.toml"]
design = "build/eco/src/design.json"
patience = 4

# Release 1.1: release 1.0's routed top with the row buffers' BIST select registers patched in metal
# (make top-patch), on the patched partition's views
[files]
synth = "build/flow/ntff_top/results/ihp-sg13g2/ntff_top/patch/1_2_yosys.v"
odb = "build/flow/ntff_top/results/ihp-sg13g2/ntff_top/patch/6_final.odb"
gds = "build/flow/ntff_top/results/ihp-sg13g2/ntff_top/patch/6_final.gds"

[frozen]
start = "build/flow/ntff_top/results/ihp-sg13g2/ntff_top/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "release 1.1 changes two registers' reset pins in metal on release 1.0's layout"

[[macro]]
name = "ntff_part"
lef = "build/flow/ntff_top/part_views_patch/ntff_part.lef"
gds = "build/flow/ntff_part/results/ihp-sg13g2/ntff_part/patch/6_final.gds"
lib = { slow = "build/flow/ntff_top/part_views_patch/ntff_part_slow.lib", typical = "build/flow/ntff_top/part_views_patch/ntff_part_typ.lib", fast = "build/flow/ntff_top/part_views_patch/ntff_part_fast.lib" }
report = "build/signoff/ntff_part_patch/report.json"
