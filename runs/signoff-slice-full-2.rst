Whole sign-off of the frozen slice
==================================

Run ``signoff-slice-full-2`` is ``signoff run signoff/hiz_slice.toml -j 4`` on
``layout-slice-4`` (RTL frozen at ``b4ddd5b``, flow of ``3c2baaa``). It took 58
minutes beside other jobs.

.. code-block:: text

   PASS  lock design bench coverage gatesim size equiv rtl structure crossings
         placement macros grid routing power ir drc lvs corners parasitics
         slack clocks electrical sdc constrained exceptions goals     (27 checks)
   FAIL  mutants      0 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
         fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
   OPEN  record       (waits for a recorded whole run)
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hiz_slice (not signed off)

==============================  ========================
Figure                          Value
==============================  ========================
Setup slack, SS / TT / FF       +0.039 / +0.232 / +0.335 ns
Hold slack, SS / TT / FF        +0.027 / +0.017 / +0.006 ns
Shift mode, setup at SS         +8.928 ns (10 ns period)
Clock latency, skew, port skew  272 ps, 55 ps, 37 ps
Power, workload at TT           37.0 mW (macros 30.9, estimate)
Static IR drop                  0.35% (limit 0.6%)
Coverage, lines and branches    99.7%, 98.3%
Router violations, DRC          0, 0 beyond the stock rules
Utilization (sign-off's count)  56.7%
==============================  ========================

Against ``signoff-slice-full-1`` every bench, gate-level and coverage item now
passes, since run ``bundle`` meets its limit, and the drop fell from 0.73% to
0.35% with the grid of ``runs/ir-2.rst`` (0.21% on the shorter core of
``layout-slice-3``; the taller core spreads the same current over longer M5
runs).

Mutant survivors
----------------

.. code-block:: text

   1   all      hiz_slice_pending.sv:236  retire_high bit 3 stuck at 0 (round-robin choice)
   10  all      hiz_slice_pkg.sv:67       a constant bit of the pseudo-LRU way choice
   13  all      hiz_clock_gate.sv:8       scan_en inverted at the entry gate's SE pin
   15  all      hiz_slice_pending.sv:315  the retire flag cleared by other entries' ambiguous quads
   21  all      hiz_slice_pending.sv:72   bit 51 of the pending entry's metadata read lost
   30  all      hiz_slice_pending.sv:335  bit 0 of an entry's count stuck at 1
   92  control  hiz_slice_pending.sv:338  live metadata also taken from rejected quads
   93  control  hiz_slice_decide.sv:172   an empty quad may clear the constant-stencil flag
   97  control  hiz_slice_pending.sv:337  live metadata not updated by quads of a pending tile
   100 control  hiz_slice.sv:177          the pending table's gate open in every clock
   102 control  hiz_slice_pending.sv:328  a constant bit of the union at allocation
   105 control  hiz_slice_cache.sv:83     the service read's set chosen as if always reading
   108 control  hiz_slice_decide.sv:186   the constant-stencil flag kept through a clear

Most survivors lie in the pending table: several outstanding read-modify-writes
on one tile, quads of a pending tile spaced more than two clocks apart (so that
they read the entry rather than a forwarding register), rejected quads whose
stencil operation changes a pending tile, and empty quads on a constant-stencil
tile are not driven by the bench. Mutants 13 and 100 only keep a clock running
that the design gates, which the bench does not observe. Each needs a better
test; the draw and the design stay as they are. The miss is listed in
``signoff/pending``.
