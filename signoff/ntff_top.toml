include = ["signoff/ntff_top.limits.toml", "signoff/ntff_top.common.toml"]
design = "design.json"
patience = 4

# the partition's database after its ECO stage, or base (-D part_variant=base) for a run without it
[vars]
part_variant = "eco"

[files]
synth = "build/flow/ntff_top/results/ihp-sg13g2/ntff_top/base/1_2_yosys.v"
odb = "build/flow/ntff_top/results/ihp-sg13g2/ntff_top/eco/6_final.odb"
gds = "build/flow/ntff_top/results/ihp-sg13g2/ntff_top/eco/6_final.gds"

[[macro]]
name = "ntff_part"
lef = "build/flow/ntff_top/part_views/ntff_part.lef"
gds = "build/flow/ntff_part/results/ihp-sg13g2/ntff_part/$part_variant/6_final.gds"
lib = { slow = "build/flow/ntff_top/part_views/ntff_part_slow.lib", typical = "build/flow/ntff_top/part_views/ntff_part_typ.lib", fast = "build/flow/ntff_top/part_views/ntff_part_fast.lib" }
