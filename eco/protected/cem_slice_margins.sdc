# Synthesis margins of the patch's slice logic

# The ECO places the patch's cells on free sites among the released ones,
# farther from their logic than a placement of their own would put them.
# Synthesis keeps this much time in hand on the registers that the patch
# adds or whose logic it changes, so that it builds their sums and compares
# wide rather than as ripple chains (the first ECO missed by 1.46 ns there).
# Only synthesis reads this file. Layout and sign-off read the slice's own
# constraints.
set_path_margin 1.5 -to [get_cells {
  u_merger.poke_due*
  u_merger.r2_offset*
  u_merger.r2_measure*
  u_merger.r2_valid*
  u_merger.r2_ais*
  u_merger.r2_due*
  u_merger.switch_previous*
  u_merger.g_circuit*.g_used.u_state.offset*
}]
