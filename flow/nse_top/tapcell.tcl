# ROWS
# IHP needs no well taps. Rows are cut under the macros with the narrow
# pin-edge keep-out; the blockages of the macro placement widen the rest.
cut_rows -halo_width_x 10.0 -halo_width_y 4.0
