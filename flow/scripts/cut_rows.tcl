# rows stop short of every macro, fill cells included
lassign $::env(L0C_ROW_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
