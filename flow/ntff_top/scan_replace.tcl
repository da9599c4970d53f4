# Scan flops
# We swap the flops before the power grid exists, because scan_replace crashes on IHP once it is built.
set_dft_config -max_length 1000 -clock_mixing no_mix
scan_replace
