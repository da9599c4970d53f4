# Scan flops
# scan_replace crashes once the power grid exists, so it runs here, before the pins and
# the grid.
scan_replace
