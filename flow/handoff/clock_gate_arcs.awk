# The kit's sequential Liberty with the condition dropped from each clock gate's conditional falling arc,
# so that OpenSTA keeps the gate's unconditional rise and fall arc when scan_en holds SE at 1
{
  if (previous ~ /timing_type : combinational_fall;/ && $0 ~ /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*$/) {
    previous = $0
    next
  }
  previous = $0
  print
}
