# Placement rows

# Cut rows under the macros, with room for their pin access
cut_rows -halo_width_x 4 -halo_width_y 4
