# Revision H's top with lane 1's file 1 mirrored, so that its pins face away from its pair's channel
index($0, "- u_out_asm.g_lane\\[1\\].g_file\\[1\\].u_file.u_macro ") { sub(/\) N ;$/, ") FN ;") }
{ print }
