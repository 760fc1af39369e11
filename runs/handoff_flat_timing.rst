Flat timing at hand-off
=======================

Written by flow/handoff/timing_excerpt.py in ``make handoff`` on 2026-12-24 10:33 UTC, at commit f44a693, from the reports of ``make flat-timing``.

Layouts timed:

- ``build/cem_top/final.def``, sha256 0c9be2645a55a1a5
- ``build/cem_slice/final.def``, sha256 eb283dde4089245b

The layouts are the routed databases that the flow of commit aa04ee8 left, copied into this build folder.

Slack in ns, each mode and corner timed in a session of its own on both routed netlists, the slices by their own cells. The wires are the nominal extraction at both corners, not the maximum and minimum RC of sign-off and of the hand-off SPEF. Edge columns are the worst paths across a slice's edge.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Failing endpoints
     - Edge setup
     - Edge hold
     - Worst path across a slice edge
   * - func
     - slow
     - +0.450
     - +0.141
     - 0
     - +0.517
     - +0.619
     - setup ``scan_in[7]`` to ``u_slice1/u_jitter_buffer.held_address[1]$_DFF_P_/SCD``
   * - func
     - fast
     - +2.298
     - +0.069
     - 0
     - +3.292
     - +0.234
     - hold ``u_slice2/u_equalizer.po_last$_DFF_PP0_/Q`` to ``u_egress.capture_last[2]$_DFF_P_/D``
   * - mbist
     - slow
     - +0.450
     - +0.141
     - 0
     - +0.517
     - +0.619
     - setup ``scan_in[7]`` to ``u_slice1/u_jitter_buffer.held_address[1]$_DFF_P_/SCD``
   * - mbist
     - fast
     - +2.298
     - +0.069
     - 0
     - +3.292
     - +0.234
     - hold ``u_slice2/u_equalizer.po_last$_DFF_PP0_/Q`` to ``u_egress.capture_last[2]$_DFF_P_/D``
   * - shift
     - slow
     - +1.760
     - +0.141
     - 0
     - +11.156
     - +0.619
     - setup ``rst_core_n`` to ``u_slice0/u_merger.g_circuit[1].g_used.u_state.lost_run[1]$_DFFE_PP0P_/RESET_B``
   * - shift
     - fast
     - +5.349
     - +0.069
     - 0
     - +15.952
     - +0.234
     - hold ``u_slice2/u_equalizer.po_last$_DFF_PP0_/Q`` to ``u_egress.capture_last[2]$_DFF_P_/D``
