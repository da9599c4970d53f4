# Rows, with a 10 um keep-out around every macro
cut_rows -halo_width_x 10 -halo_width_y 10
