# Layout with every second logic cell moved to its SLVT twin, so that half the cells are SLVT
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $1 == "-" && $3 ~ /_ASAP7_75t_(R|L)$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ && count++ % 2 == 0 {
  sub(/_ASAP7_75t_(R|L)$/, "_ASAP7_75t_SL", $3)
}
{ print }
