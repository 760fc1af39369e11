--- a/constraints/cem_slice.sdc
+++ b/constraints/cem_slice.sdc
@@ -69,9 +69,14 @@
 # clocked up to 0.16 ns after the slices' (mean arrival at the slow corner
 # 1.886 ns against 1.724 to 1.757 ns), and those beside slices 1 and 2 take
 # their buses from a short wire, where the top needed them held up to
-# 0.096 ns (make port-budgets). Those outputs hold 0.15 ns past the slice's
+# 0.096 ns (make port-budgets). Those outputs held 0.15 ns past the slice's
 # mean arrival: an outside hold time, so a minimum output delay of -0.15 ns.
-set hold_budget -0.15
+# The top built again for protected operation clocks its registers 0.27 ns
+# after slices 1 and 2 at the slow corner (mean arrival 2.359 ns against
+# 2.088 and 2.093 ns), and needed their playout and register read outputs
+# held up to 0.224 ns (make eco-checks, port budgets). With 0.05 ns kept and
+# rounded up to 0.1 ns, those outputs now hold 0.3 ns past the mean arrival.
+set hold_budget -0.30
 
 # Dispatch, path A and B
 set dispatch [get_ports {pa_* pb_*}]
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -1213,9 +1213,13 @@
 top's registers were clocked up to 0.16 ns after the slices', and the center
 took the register-bus, event and playout outputs of slices 1 and 2 over a
 short wire, where the top needed them held up to 0.096 ns. Those outputs
-therefore hold 0.15 ns past the slice's mean arrival (a ``-min`` delay of
--0.15 ns), and ``make port-budgets`` checks that hold at every place. Every
-other port keeps a ``-min`` delay of 0 ns.
+therefore held 0.15 ns past the slice's mean arrival (a ``-min`` delay of
+-0.15 ns). The top built again for protected operation clocks its
+registers 0.27 ns after slices 1 and 2 at the slow corner, and needed their
+playout and register read outputs held up to 0.224 ns. With 0.05 ns kept,
+rounded up to 0.1 ns, those outputs hold 0.3 ns past the slice's mean
+arrival (a ``-min`` delay of -0.3 ns), and ``make port-budgets`` checks
+that hold at every place. Every other port keeps a ``-min`` delay of 0 ns.
 
 The figures below come from ``make port-budgets`` in the run of commit
 84b7278 (``make signoff`` on a clean clone; record *Run of commit 84b7278*).
