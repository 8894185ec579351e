make signoff from a clean checkout, on the faster bench
========================================================

Run ``make-signoff-3`` is ``make signoff SIGNOFF_CORES=14`` as one command in
a clean checkout of commit ``fcdef27`` with an empty build folder, with no
other work on the machine. It started at 08:21 and the sign-off of both levels
ended at 08:54; the own checks followed (times below).

Run ``make-signoff-2``, the same command on commit ``e795d7d``, was stopped
after seven minutes, during the slice's sign-off, once the cause of the slow
bench was found (``runs/ci-idle-2.rst``); it gave no verdict. ``fcdef27``
differs from ``e795d7d`` only in the bench's run selection, which forks each
run as a process of its own.

Layouts
-------

Synthesis and layout of both levels took 4 minutes and gave, byte for byte,
the layouts of ``layout-slice-10`` and ``layout-cluster-15`` and of the
release runs: slice GDS ``5778a522``, top GDS ``548eeeaf``, top netlist
``d65fbf6e`` (first digits of the SHA-256).

Sign-off
--------

.. code-block:: text

   signoff run signoff/hiz_slice.toml -j 14
   PASS  rtl          6 of 6 items passed, 226 s
   PASS  bench        15 of 15 items passed, 282 s
   PASS  drc          3 of 3 items passed, 472 s
   PASS  gatesim      24 of 24 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 633 s
   PASS  ir           2 of 2 items passed, 738 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/hiz_cluster.toml -j 14
   PASS  rtl          6 of 6 items passed, 269 s
   PASS  gatesim      24 of 24 items passed, 458 s
   PASS  drc          3 of 3 items passed, 957 s
   PASS  mutants      2 of 2 items passed, 979 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The excerpt keeps the longest checks and the project checks; every other
check passed too (``build/signoff/NAME/report.json``). The slice's run took 12
minutes and the top's 16. In ``make-signoff-1`` (6 threads, beside the
release runs of the same commit) they had taken 97 and 104 minutes; there each
of the bench, coverage, mutant and gate-level checks compiled the bench for
about 25 minutes or more, and the ``rtl`` check took 80 minutes at the slice
and 88 at the top.

==============================  ===========================  ===========================
Figure                          ``hiz_slice``                ``hiz_cluster``
==============================  ===========================  ===========================
Setup, func, SS / TT / FF       +0.042 / +0.233 / +0.336 ns  +0.022 / +0.158 / +0.237 ns
Hold, func, SS / TT / FF        +0.018 / +0.013 / +0.004 ns  +0.020 / +0.008 / +0.002 ns
Static IR drop VDD / VSS        0.275% / 0.241%              1.286% / 1.241%
Power (TT, sign-off's window)   36.97 mW                     175.81 mW (four slices in)
Mutants, all / control          28 of 30 / 17 of 20          29 of 30 / 17 of 20
Lines / branches covered        99.7% / 98.3%                99.2% / 97.6%
rtl: registers proved           5,482 of 5,482               6,580 of 6,580
Placed cells                    24,487                       27,587
==============================  ===========================  ===========================

The figures equal those of the release runs (``runs/release-1.rst``) and lie
within 2% of ``runs/signoff.csv`` (``record`` passes at both levels).

``rtl`` at the top, which failed in ``make-signoff-1`` after a second reading
of the RTL 85 minutes into the check, proved all 6,580 registers and 692
outputs in 269 s here, with no second reading.

Own checks
----------

The target's own checks ran after the two sign-off runs, from 08:54 to 09:22,
and all four passed; ``make`` exited 0 after 3,632 s in all.

.. code-block:: text

   SCAN SHIFT PASS: hiz_slice, 8 chains, 5481 flops, 814 clocks
   SCAN SHIFT PASS: hiz_cluster, 42 chains, 28503 flops, 814 clocks
   corner slow: setup_slack_ns 0.036  hold_slack_ns 0.018  setup_port_slack_ns 0.025  hold_port_slack_ns 0.027
   corner fast: setup_slack_ns 0.442  hold_slack_ns 0.005  setup_port_slack_ns 0.237  hold_port_slack_ns 0.002
   workload  std-cell 32.887 mW  macro 28.800 mW (est.)
   idle / full, std-cell           2.0%  (limit 15%)
   quarter / full, total (est.)   29.4%  (limit 40%)
   quarter / full, std-cell       33.2%  (limit 40%)
   idle clocks with a macro enabled 0 of 1500
   POWER RATIOS PASS
   XCHECK PASS: no unknown control output in 448 clocks after reset (8 results, 2 ambiguous, 2 L2 reads)

The flat timing lines are those of ``make flat-timing`` (both netlists with
their parasitics, every path, ports included, with the top's constraints); the
check fails on any negative slack and passed at both corners. The figures equal
those of ``flat-timing-7`` and ``power-ratios-4`` on the same layouts.

Not part of ``make signoff``: the hand-off views' own check ``make
model-check``, which fails and is listed in ``signoff/pending``
(``runs/views-1.rst``), and the release bars (``--release``), which the
release runs of ``runs/release-1.rst`` applied to the same layouts.
