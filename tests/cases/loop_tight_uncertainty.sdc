# deliberately bad constraints: the function-mode constraints with 400 ps more setup
# uncertainty on core_clk, which the excision loop cannot meet
source constraints/func.sdc
set_clock_uncertainty -setup 420 [get_clocks core_clk]
