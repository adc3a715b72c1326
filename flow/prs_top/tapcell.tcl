# The kit needs no well taps. Rows stop short of the macros by the row halo, so no rail runs along a
# macro's edge where no strap can reach it.
cut_rows -halo_width_x $::env(TOP_ROW_HALO) -halo_width_y $::env(TOP_ROW_HALO)
