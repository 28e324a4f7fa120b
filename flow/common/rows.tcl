# Rows and macro keep-outs

# Cut the rows around every macro, leaving the keep-out free of cells. IHP
# needs no tap cells.
cut_rows -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT)
