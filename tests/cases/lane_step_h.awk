# Revision H's top with u_lane2 one lane step (0.576 um) east of its planned place
$1 == "-" && $2 == "u_lane2" && $3 == "rbc_lane" && $6 == "(" { sub("\\( " $7 " ", "( " ($7 + 576) " ") }
{ print }
