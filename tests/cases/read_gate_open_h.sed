# Revision H's output files with each read clock gate held open, so that read clocks pulse without a read
s/\.read_clock_enable (read_enable\[l\]\[f\])/.read_clock_enable (1'b1)/
