s/set clk_period 888 /set clk_period 600 /
