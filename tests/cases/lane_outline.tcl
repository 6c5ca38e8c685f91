# Lane outline as recorded at RTL freeze, for the outline check's failing case
set die_width 72.0
set die_height 89.1
