include = ["signoff/ntff_part.limits.toml", "signoff/ntff_part.common.toml"]
design = "designs/ntff_part.json"
patience = 2

# the routed database after the ECO stage, or base (-D variant=base) for a run without it
[vars]
variant = "eco"

[files]
synth = "build/flow/ntff_part/results/ihp-sg13g2/ntff_part/base/1_2_yosys.v"
odb = "build/flow/ntff_part/results/ihp-sg13g2/ntff_part/$variant/6_final.odb"
gds = "build/flow/ntff_part/results/ihp-sg13g2/ntff_part/$variant/6_final.gds"
