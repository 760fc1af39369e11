# Synthesis margins of the patch's top logic

# The ECO takes the clock recovery loop's logic whole from the patched
# synthesis and places it on free sites among the released cells, farther
# from its registers than the released placement. Synthesis keeps this much
# time in hand on the loop's registers, so that the dithered update and the
# products that feed it are built for speed (the first ECO missed by
# 0.63 ns there, and by 0.22 ns with 1.0 ns in hand). Only synthesis reads
# this file.
set_path_margin 1.5 -to [get_cells {u_loop.*}]
