# Row cutting

# Cut the rows round the macros, and drop the short pieces left in the
# channel between the banks, which the grid's straps do not reach.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 40
