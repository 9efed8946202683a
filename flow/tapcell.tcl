# Rows around the SRAMs

# IHP needs no tap cells. Rows are cut 10 um around every SRAM, which is its placement halo.
cut_rows -halo_width_x 10 -halo_width_y 10
