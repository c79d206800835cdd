# Rows
# Rows stop 10 um short of each SRAM, which leaves room to reach its pins.
cut_rows -halo_width_x 10 -halo_width_y 10
