# Lane layout with its die two rows taller than the recorded outline
/^DIEAREA / { $8 = $8 + 540 }
{ print }
