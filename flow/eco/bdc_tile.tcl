# The top holds each tile's clock pin back to the mean arrival of its own registers, so the
# tile's tree and clock gates keep their threshold and with it their insertion delay.
set eco_swap_clock_cells 0
set eco_keep {}
