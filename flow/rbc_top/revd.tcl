# rbc_top settings of revision D, the 800 ps grade, read after the layout settings

# The fill takes cells of each threshold flavour, since rows that hold SLVT cells need SLVT fill.
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# The output reader's gates take bm_ready at the end of the cycle, and six registers behind the same
# input need a hold delay. Hold repair leaves the gates' enable cones alone.
set hold_kept_enables {u_out_read.u_beat_gate.u_icg/ENA u_out_read.u_current_gate.u_icg/ENA}
