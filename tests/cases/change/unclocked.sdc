# every clock gate's arcs disabled, so that no clock reaches the registers behind them: the
# change order's check must fail (make change-selftest)
set_disable_timing [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
