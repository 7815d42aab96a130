# rows stop at the macro halo; no tap cells on this kit
cut_rows -halo_width_x 6.0 -halo_width_y 6.0
