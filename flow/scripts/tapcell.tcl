# ROW CUTS
# The kit has no tap or endcap cells, so the rows are only cut. North and
# south of a macro the halo is the standard-cell keep-out that leaves the
# router room to fan out the SRAM pins. East and west the cut takes half the
# gap between macros, so no rows remain in the gaps: pdngen cannot tie such
# short Metal1 rails to the grid once Metal5 straps cross them.
cut_rows -halo_width_x [expr {$::env(MACRO_GAP_UM) / 2.0 + 0.5}] -halo_width_y $::env(MACRO_HALO_UM)
