s/^\(clock_tap corner fast tap clk_core_tap_2 registers [0-9]*\) mean .*/\1 mean 250.0/
