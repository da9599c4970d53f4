# Long wires
# The centre region's enables and selects fan out across 900 um, and the stock repair leaves
# sg13g2_buf_1 chains driving up to 0.3 pF there, which ended 0.38 ns short of setup after
# extraction in run r16. Repeaters every 600 um keep those wires short.
repair_design -max_wire_length 600 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
