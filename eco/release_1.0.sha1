7c674250d268d91f22e4ca7173d7b82778c36c9c  build/flow/ntff_part/results/ihp-sg13g2/ntff_part/eco/6_final.def
e84267d433a14e8b08d2f6bd439537b46ad1fce2  build/flow/ntff_top/results/ihp-sg13g2/ntff_top/eco/6_final.def
