# Slew, load, setup and hold repair on the routed slice

# Sign-off extracts at the maximum RC corner, where a path that the flow's
# nominal extraction gave 0.65 ns in hand once missed by 33 ps (the merger's
# clock gate enable, whose last gates drove 80 fF at 0.8 ns of slew). Setup
# is repaired with 0.3 ns in hand for that difference, hold with 0.05 ns.
#
# A new cell that repair puts before an SRAM pin in a channel, such as a
# hold buffer, is set beside its pin and joins the channel's fence before
# legalizing: outside it, the legalizer moved two hold buffers of BIST
# address pins 300 um away, and their 1.1 mm wires broke the SRAM pins'
# 0.595 ns slew limit (sign-off on the clean build of commit 20be2d1).
set ::eco_join_channels 1
eco_repair 0.3 0.05
