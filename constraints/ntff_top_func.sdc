# ntff_top, functional mode
set ntff_case {test_mode 0 scan_en 0 mbist_en 0}
source constraints/ntff_top_flow.sdc
