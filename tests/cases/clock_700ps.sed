# Top functional constraints with the core clock at 700 ps, which no layout of this design meets
/create_clock -name clk /s/-period 943/-period 700/
