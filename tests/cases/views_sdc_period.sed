# A bad SDC view: clk_line 0.2 ns shorter than the constraints give it
s/^create_clock -name clk_line -period 12.8000 /create_clock -name clk_line -period 12.6000 /
