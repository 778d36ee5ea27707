# sf_bank clock tree

# buffers
# LVT like the flip-flops, with a strong root: the clock enters at the centre of the east edge
# and reaches the far side of a 190 um block.
set_cts_config -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The entry macros' clock pins sit at their top edge, 80 um above the band's flip-flops, so the
# macros and the clock gates get the tree builder's macro tree. Hung on the register tree instead
# (nearest leaf net, or one or two levels above it), the macros took 80 to 100 um of leaf wire,
# and hold at the fast corner fell from -72 ps at 591 endpoints to -92 ps at 1,498.
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
