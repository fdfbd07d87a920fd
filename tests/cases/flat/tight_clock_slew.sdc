# Mode func with a clock slew limit far below any tree's
source constraints/tlsrx_engine_func.sdc
set_max_transition 20 -clock_path [get_clocks clk]
