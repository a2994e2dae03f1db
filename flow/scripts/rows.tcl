# Rows around macros

# Cut the rows under each macro and its halo, which keeps cells out of the
# keep-out ring. IHP needs no tap cells.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
