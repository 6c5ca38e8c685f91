# Revision H's output reader with the reset of bm_valid left out (its first assignment), so that bm_valid is
# unknown from reset until the first bm_ready
0,/^      bm_valid <= 1'b0;$/{/^      bm_valid <= 1'b0;$/d}
