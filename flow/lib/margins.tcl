# Outline margins shared by both levels, in um
set cell_macro_channel 9.0             ;# west of each cell macro, where its pins face
set link_ram_channel 4.0               ;# west of each link RAM
set macro_halo 2.0                     ;# keep-out between a macro and standard-cell rows
set partition_gap 2.5                  ;# between neighbouring partitions, for the top grid
set north_strip 4.32                   ;# rows above the partitions for the MAC port buffers
set band_margin 1.2                    ;# between the frame banks' halos and the partitions
set egress_strip 10.0                  ;# east of the frame banks, for the egress registers
