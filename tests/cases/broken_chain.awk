# Lane netlist with the scan input of its hundredth scan flop tied low, which cuts one chain
/\.SI\(/ && ++flops == 100 { sub(/\.SI\([^)]*\)/, ".SI(1'b0)") }
{ print }
