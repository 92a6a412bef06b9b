source constraints/siargaon_dir/func.sdc

# more setup uncertainty than the period, so that every clk path misses
set_clock_uncertainty -setup 1000 [get_clocks clk]
