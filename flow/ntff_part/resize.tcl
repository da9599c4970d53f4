# Long wires
# The link registers sit by their own edge, so a feedthrough link leaves a wire across the
# whole partition (up to 1.7 mm), and the stock repair only sizes its driver. Repeaters every
# 600 um bring those nets, the scan feedthroughs among them, under the 0.6 ns slew limit.
repair_design -max_wire_length 600 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
