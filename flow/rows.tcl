# Rows

# Remove rows under each SRAM and its halo, and slivers too short to feed.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 30
