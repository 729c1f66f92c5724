# Placement rows

# Cut the rows under each macro and its 20 um halo. The kit needs no tap cells.
cut_rows -halo_width_x 20 -halo_width_y 20
