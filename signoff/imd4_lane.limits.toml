# Fellhorn-IMD four-lane derivative, hardened lane, sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 45000                           # twice the planned 22,500 of one lane block

[timing]
max_slew_ns = 0.090                     # data nets, slow corner
max_delay_ns = 0.909                    # longest bound on a crossing or an asynchronous input

# Clock, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Clock, scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[limits]
ir_drop_pct = 1.2                       # lane's share of 2 %, fed at its supply pins
clock_slew_ps = 50

[power]
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"
