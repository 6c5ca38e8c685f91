# Top layout with its die ten rows (2.7 um) taller, over the slot's 240 um
/^DIEAREA / { $8 = $8 + 2700 }
{ print }
