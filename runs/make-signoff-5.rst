make signoff from a clean checkout, release 1.1
===============================================

Run ``make-signoff-5`` is ``make signoff SIGNOFF_CORES=14`` as one command in
a clean clone of commit ``05113a2`` with an empty build folder. It started at
18:31. From 18:39 to 19:00 CI ran beside it on the same commit (``ci-5``), and
from 19:38 the slice's release run (``release-slice-2``) ran beside its own
checks.

Layouts
-------

Synthesis and layout of both levels took 7 minutes. Both came out byte for
byte as in the working tree of ``25c264a`` (slice GDS ``b9259c32``, top GDS
``db4782a1``, top netlist ``e1f31f16``; first digits of the SHA-256), whose
whole sign-off runs ``record-slice-1`` and ``record-cluster-1`` recorded their
figures in ``runs/signoff.csv``.

Sign-off
--------

.. code-block:: text

   signoff run signoff/hiz_slice.toml -j 14
   PASS  rtl          6 of 6 items passed, 805 s
   PASS  bench        15 of 15 items passed, 943 s
   PASS  drc          3 of 3 items passed, 1333 s
   PASS  gatesim      24 of 24 items passed, 1376 s
   PASS  mutants      2 of 2 items passed, 1456 s
   PASS  ir           2 of 2 items passed, 1700 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/hiz_cluster.toml -j 14
   PASS  bench        16 of 16 items passed, 225 s
   PASS  rtl          6 of 6 items passed, 535 s
   PASS  gatesim      24 of 24 items passed, 952 s
   PASS  ir           2 of 2 items passed, 1323 s
   PASS  mutants      2 of 2 items passed, 1630 s
   PASS  drc          3 of 3 items passed, 1712 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The excerpt keeps the longest checks and the project checks; every other check
passed too. The figures equal those of ``record-slice-1`` and
``record-cluster-1``:

==============================  ===========================  ===========================
Figure                          ``hiz_slice``                ``hiz_cluster``
==============================  ===========================  ===========================
Setup, func, SS / TT / FF       +0.052 / +0.238 / +0.337 ns  +0.071 / +0.190 / +0.255 ns
Hold, func, SS / TT / FF        +0.019 / +0.012 / +0.004 ns  +0.004 / +0.002 / +0.001 ns
Worst hold end                  (inside the slice)           ``cpl_data`` to ``u_input.cpl_in_data``
Static IR drop VDD / VSS        0.325% / 0.291%              1.298% / 1.251%
Power (TT, sign-off's window)   37.28 mW                     176.86 mW (four slices in)
Mutants, all / control          28 of 30 / 17 of 20          29 of 30 / 17 of 20
Port registers' spread, SS      9.2 ps (1,319)               23.6 ps (1,715 ``clk``)
Placed cells                    23,984                       23,199
==============================  ===========================  ===========================

Own checks
----------

The target's own checks ran after the two sign-off runs, from 19:38 to 20:45,
and all four passed; ``make`` exited 0 after 7,954 s in all (6,849 s in
``make-signoff-4``, which ran alone; this run shared the machine with CI and
the release runs).

.. code-block:: text

   SCAN SHIFT PASS: hiz_slice, 8 chains, 5481 flops, 814 clocks
   SCAN SHIFT PASS: hiz_cluster, 42 chains, 28503 flops, 814 clocks
   corner slow: setup_slack_ns 0.043  hold_slack_ns 0.022  setup_port_slack_ns 0.202  hold_port_slack_ns 0.001
   views at slow: 1320 ends compared ...; the top's view is up to 3.5 ps more optimistic and 1.2 ps more pessimistic than flat timing
   corner fast: setup_slack_ns 0.456  hold_slack_ns 0.006  setup_port_slack_ns 0.257  hold_port_slack_ns 0.001
   views at fast: 1727 ends compared ...; the top's view is up to 4.4 ps more optimistic and 1.2 ps more pessimistic than flat timing
   workload  std-cell 33.949 mW  macro 28.800 mW (est.)  total 62.749 mW
   idle / full, std-cell           2.6%  (limit 15%)
   quarter / full, total (est.)   29.6%  (limit 40%)
   quarter / full, std-cell       33.4%  (limit 40%)
   idle clocks with a macro enabled 0 of 1500  (limit none)
   POWER RATIOS PASS
   XCHECK PASS: no unknown control output in 448 clocks after reset (8 results, 2 ambiguous, 2 L2 reads)

The three checks are runs ``scan-shift-4``, ``flat-timing-11`` and
``power-ratios-6``. In flat timing the top's view now lies within 3.5 ps (SS)
and 4.4 ps (FF) of flat timing on the optimistic side, where it was 5.1 and
7.2 ps (``flat-timing-10``). The port paths hold with 1 ps at SS and FF, on
the completion inputs, as in the top's own sign-off. By level, the standard
cells take 8.091 mW in the top and 6.44 to 6.48 mW in each slice at full load,
against 8.075 and 6.13 to 6.17 mW in ``power-ratios-5``.

Hand-off and summary
--------------------

``make handoff HANDOFF_JOBS=3`` then ran in the same checkout (run
``handoff-3``, 21 minutes, beside the slice's release run). It wrote the views
of both levels under commit ``05113a2``, with one SDC for each level, mode and
corner, and both checks passed:

.. code-block:: text

   model check at slow: ... setup +0.18 ps ..., 616 compared, 0 over 2 ps; hold -0.18 ps ..., 0 over 2 ps;
     clock_to_max +0.87 ps ..., 442 compared, 0 over 2 ps; ...
   model check at slow: passed
   model check at typical: passed
   model check at fast: passed
   hiz_cluster  func   ss          71.92     71.92   0.00       2.06      2.06   0.00
   hiz_cluster  func   tt         191.01    191.01   0.00       4.08      4.08   0.00
   hiz_cluster  func   ff         256.20    256.20   0.00       2.89      2.89   0.00
   SDC CHECK PASS

Every level, mode and corner of the SDC check agreed to 0.00 ps, overall and
through every port. OpenSTA alone reads the top's worst hold at SS as 2.06 ps
where the sign-off reads 4.4 ps; the SDC check compares the hand-off with the
constraints in the same timer. ``make summary-figures`` (``summary-figures-3``)
followed on the release runs' reports.

