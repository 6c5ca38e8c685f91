# Lane floorplan with two more whole rows (0.27 um each) on top of its core
$1 == "ROW" {
  if ($2 == "ROW_0") first = $0
  if ($5 + 0 >= top) { top = $5; orient = $6 }
  inside = 1
  print
  next
}
inside {
  current = $0
  for (extra = 1; extra <= 2; extra++) {
    orient = orient == "N" ? "FS" : "N"
    $0 = first
    $2 = "ROW_EXTRA_" extra
    $5 = top + extra * 270
    $6 = orient
    print
  }
  $0 = current
  inside = 0
}
{ print }
