# a setup uncertainty of 2 ns, which no path of the 938 ps clock meets: the change order's
# check must give its verdict "not clean" (make change-selftest)
set_clock_uncertainty -setup 2000 [all_clocks]
