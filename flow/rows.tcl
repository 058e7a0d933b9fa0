# Placement rows

# Remove rows under the SRAMs and their 20 um halos. The kit has no tap or end cells.
cut_rows -halo_width_x 20 -halo_width_y 20
