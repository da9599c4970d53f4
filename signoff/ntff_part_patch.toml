include = ["signoff/ntff_part.limits.toml", "signoff/ntff_part.common.toml"]
design = "build/eco/src/designs/ntff_part.json"
patience = 2

# Release 1.1: release 1.0's routed partition with the BIST select registers patched in metal
# (make part-patch). The RTL and bench are the copies that make eco-src patches.
[files]
synth = "build/flow/ntff_part/results/ihp-sg13g2/ntff_part/patch/1_2_yosys.v"
odb = "build/flow/ntff_part/results/ihp-sg13g2/ntff_part/patch/6_final.odb"
gds = "build/flow/ntff_part/results/ihp-sg13g2/ntff_part/patch/6_final.gds"

[frozen]
start = "build/flow/ntff_part/results/ihp-sg13g2/ntff_part/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "release 1.1 changes four registers' reset pins in metal on release 1.0's layout"
