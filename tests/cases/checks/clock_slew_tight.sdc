# Functional mode with a clock-path slew limit that no tree meets

source constraints/tqr_func.sdc

# Set a limit of 20 ps, far under any ASAP7 clock buffer's output slew, so that the clock tree check must fail
set_max_transition -clock_path 20 [all_clocks]
