# sf_bank clock tree

# buffers
# LVT like the flip-flops, with a strong root: the clock enters at the centre of the east edge
# and reaches the far side of a 178 um block.
set_cts_config -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# macro clocks
# The tree builder gives macros a tree of their own, clocked well ahead of the flip-flops. Their
# clock pins are taken off the net for the build and hung on the register tree after it.
set macro_clock_pins {clk rclk wclk}
