# ROWS
# Rows are cut around each macro with the channel keep-out as halo, so that no row, and so no
# filler's well, comes nearer to a macro's edge than the keep-out. The macro's NWell reaches
# 0.225 um past its edge and a flipped row's NWell 0.39 um below the row, and the PWell between
# them must be 1.8 um wide (NW.b1): a keep-out of 2.5 um leaves at least 1.885 um.
set halo $::env(EEU_CHANNEL_KEEPOUT)
cut_rows -halo_width_x $halo -halo_width_y $halo
