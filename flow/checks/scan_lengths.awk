# Chain lengths and inversions from the stitch's lines in the placement logs, as the scan bench's plusargs:
# awk -v level=rbc_lane|rbc_top -f scan_lengths.awk LANE_LOG [TOP_LOG]
# Each SDFH inverts, so a chain inverts where its flop count and its end cell's inversion differ.
# The top's stitch names no end cell, and always ends a chain in the cell that undoes the flops' inversion.
/^Scan chain [0-9]+: [0-9]+ flops/ {
  chain = $3 + 0
  flops = $4 + 0
  inverts = 0
  if (match($0, /ends in [A-Z]+/)) {
    inverts = (flops % 2) != (substr($0, RSTART + 8, 3) == "INV")
  }
  if (FILENAME == ARGV[1]) {
    lane_flops[chain] = flops
    lane_inverts[chain] = inverts
    lane_chains = chain + 1 > lane_chains ? chain + 1 : lane_chains
  } else {
    top_flops[chain] = flops
    top_inverts[chain] = inverts
  }
}
END {
  if (level == "rbc_lane") {
    for (chain = 0; chain < lane_chains; chain++) {
      printf "+length%d=%d +invert%d=%d\n", chain, lane_flops[chain], chain, lane_inverts[chain]
    }
  } else {
    for (lane = 0; lane < 4; lane++) {
      for (chain = 0; chain < lane_chains; chain++) {
        printf "+length%d=%d +invert%d=%d\n", 4 * lane + chain, lane_flops[chain], 4 * lane + chain, lane_inverts[chain]
      }
    }
    for (chain in top_flops) {
      printf "+length%d=%d +invert%d=%d\n", chain, top_flops[chain], chain, top_inverts[chain]
    }
  }
}
