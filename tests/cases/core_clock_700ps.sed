# Top functional constraints of any speed grade with the core clock at 700 ps, which no layout of this design meets
/create_clock -name clk /s/-period [0-9][0-9.]*/-period 700/
