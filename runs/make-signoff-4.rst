make signoff from a clean checkout, on the new top
===================================================

Run ``make-signoff-4`` is ``make signoff SIGNOFF_CORES=14`` as one command in
a clean checkout of commit ``5d76208`` with an empty build folder, with no
other work on the machine until the own checks began. It started at 11:43; the
own checks ran from 12:38 (times below). The commit differs from
``make-signoff-3`` (``fcdef27``) in the slice's views, which time the inputs of
a gate one by one (``eb14196``), and the top's clock balance, which measures
its target after every stage (``8e7962f``); both are described in
``runs/views-2.rst``.

Layouts
-------

Synthesis and layout of both levels took 5 minutes. The slice came out as
before, byte for byte (slice GDS ``5778a522``), and the top as
``layout-cluster-17`` in the working tree of ``8e7962f`` (top GDS
``45d41685``, top netlist ``f376c03a``; first digits of the SHA-256).

Sign-off
--------

.. code-block:: text

   signoff run signoff/hiz_slice.toml -j 14
   PASS  bench        15 of 15 items passed, 264 s
   PASS  rtl          6 of 6 items passed, 542 s
   PASS  drc          3 of 3 items passed, 1003 s
   PASS  gatesim      24 of 24 items passed, 1056 s
   PASS  mutants      2 of 2 items passed, 1136 s
   PASS  ir           2 of 2 items passed, 1370 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/hiz_cluster.toml -j 14
   PASS  bench        16 of 16 items passed, 245 s
   PASS  rtl          6 of 6 items passed, 569 s
   PASS  gatesim      24 of 24 items passed, 673 s
   PASS  ir           2 of 2 items passed, 1068 s
   PASS  mutants      2 of 2 items passed, 1269 s
   PASS  drc          3 of 3 items passed, 1589 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The excerpt keeps the longest checks and the project checks; every other check
passed too (``build/signoff/NAME/report.json``). The slice's run took 23
minutes and the top's 27, against 12 and 16 in ``make-signoff-3`` on the same
command; the cause of the difference was not looked into.

==============================  ===========================  ===========================
Figure                          ``hiz_slice``                ``hiz_cluster``
==============================  ===========================  ===========================
Setup, func, SS / TT / FF       +0.042 / +0.233 / +0.336 ns  +0.042 / +0.185 / +0.252 ns
Hold, func, SS / TT / FF        +0.018 / +0.013 / +0.004 ns  +0.018 / +0.013 / +0.006 ns
Static IR drop VDD / VSS        0.275% / 0.241%              1.286% / 1.241%
Power (TT, sign-off's window)   36.97 mW                     175.62 mW (four slices in)
Mutants, all / control          28 of 30 / 17 of 20          29 of 30 / 17 of 20
Lines / branches covered        99.7% / 98.3%                99.2% / 97.6%
rtl: registers proved           5,482 of 5,482               6,580 of 6,580
Placed cells                    24,487                       27,305
==============================  ===========================  ===========================

The slice's figures are those of ``make-signoff-3``. The top's equal those of
``signoff-cluster-full-3``, which recorded them in ``runs/signoff.csv`` on the
same layout; against ``make-signoff-3`` its setup slack at SS rose from +0.022
to +0.042 ns and its hold slack at FF from +0.002 to +0.006 ns.

Own checks
----------

The target's own checks ran after the two sign-off runs, from 12:38 to 13:37,
and all four passed; ``make`` exited 0 after 6,849 s in all (3,632 s in
``make-signoff-3``). From 12:43 to 12:55 the hand-off below ran beside them.

.. code-block:: text

   SCAN SHIFT PASS: hiz_slice, 8 chains, 5481 flops, 814 clocks
   SCAN SHIFT PASS: hiz_cluster, 42 chains, 28503 flops, 814 clocks
   corner slow: setup_slack_ns 0.036  hold_slack_ns 0.018  setup_port_slack_ns 0.045  hold_port_slack_ns 0.032
   views at slow: 1126 ends compared ...; the top's view is up to 5.1 ps more optimistic and 3.2 ps more pessimistic than flat timing
   corner fast: setup_slack_ns 0.436  hold_slack_ns 0.005  setup_port_slack_ns 0.249  hold_port_slack_ns 0.007
   views at fast: 1481 ends compared ...; the top's view is up to 7.2 ps more optimistic and 8.0 ps more pessimistic than flat timing
   workload  std-cell 32.698 mW  macro 28.800 mW (est.)  total 61.498 mW
   idle / full, std-cell           2.0%  (limit 15%)
   quarter / full, total (est.)   29.2%  (limit 40%)
   quarter / full, std-cell       32.9%  (limit 40%)
   idle clocks with a macro enabled 0 of 1500
   POWER RATIOS PASS
   XCHECK PASS: no unknown control output in 448 clocks after reset (8 results, 2 ambiguous, 2 L2 reads)

The three checks are runs ``scan-shift-3``, ``flat-timing-10`` and
``power-ratios-5``. The flat timing lines are those of ``make flat-timing``
(both netlists with their parasitics, every path, ports included, with the
top's constraints) and equal ``flat-timing-9``. The power figures are run ``power-ratios-5``: the
cluster's standard cells take 0.19 mW less at full load than in
``power-ratios-4`` on the layouts of release 1.0, whose slices are the same.

Hand-off
--------

``make handoff`` then ran in the same checkout (run ``handoff-2``, 6 minutes).
It wrote the views of both levels under commit ``5d76208`` and its model check
passed at every corner:

.. code-block:: text

   abstract hiz_slice: 562 signal pins, VDD 26 and VSS 26 supply shapes, 12 obstruction shapes
   abstract hiz_cluster: 1530 signal pins, VDD 47 and VSS 47 supply shapes, 15 obstruction shapes
   model check at slow: ... setup -0.20 ps ..., 616 compared, 0 over 2 ps; hold +0.15 ps ..., 0 over 2 ps;
     clock_to_max +0.90 ps ..., 442 compared, 0 over 2 ps; clock_to_min -0.33 ps ..., 0 over 2 ps;
   model check at slow: passed
   model check at typical: passed
   model check at fast: passed

``make summary-figures`` (``summary-figures-2``) and ``make clock-latency``
(``clock-latency-4``) followed. The clock figures equal ``clock-latency-3``
line for line; the Vt mix and IR figures are in ``doc/summary.rst``.

Not part of ``make signoff``: the release bars (``--release``), which were not
applied to these layouts.
