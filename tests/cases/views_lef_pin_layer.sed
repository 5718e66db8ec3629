# A bad LEF view: clk_line on met3 while the layout has it on met2
/^  PIN clk_line$/,/^  END clk_line$/s/LAYER met2 ;/LAYER met3 ;/
