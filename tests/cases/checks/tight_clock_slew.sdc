# The functional constraints with a clock-path slew limit of 50 ps, which no
# tree built from the restricted cell list meets. check_clock_slew must then
# measure every pin of the tree at every corner and fail.
source constraints/harmonium_func.sdc

# deliberately below any buffer's output slew
set_max_transition -clock_path 0.050 [all_clocks]
