# Lane control with the reset of its closed flag left out, so that swap_ready stays unknown after reset
/^      closed <= 1'b0;$/d
