# rbc_top settings of revision D, the 800 ps grade, read after the layout settings

# The fill takes cells of each threshold flavour, since rows that hold SLVT cells need SLVT fill.
lappend fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# The output reader's gates take bm_ready at the end of the cycle, and six registers behind the same
# input need a hold delay. Hold repair leaves the gates' enable cones alone.
set hold_kept_enables {u_out_read.u_beat_gate.u_icg/ENA u_out_read.u_current_gate.u_icg/ENA}

# Setup repair times the event FIFO and output buffer macros with the kit's own flip-flop ratio in place of
# the constraints' typical-view derate: SS/TT 1.585 with the constraints' 5% OCV, 1.664 late on their delays
# and setup checks, as make memory-derate times them. At 800 ps the FIFO's read data to the crossbar keeps
# too little margin for that derate otherwise. Every other timing step, and sign-off, keep the constraints.
set memory_repair_late 1.664
rename repair_setup repair_setup_constraints
proc repair_setup {args} {
  global memory_repair_late
  set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
  set_timing_derate -late $memory_repair_late -cell_delay $memories
  set_timing_derate -late $memory_repair_late -cell_check $memories
  repair_setup_constraints {*}$args
  set_timing_derate -late 1.10 -cell_delay $memories
  set_timing_derate -late 1.0 -cell_check $memories
}
