Release 1.4
===========

Release 1.4 is commit ``f38e7a5``. Its RTL is that of ``435d3ba``, its flow
that of ``773c0ba`` and its top synthesis that of ``07c0241``
(``runs/queue-gates-1.rst``); ``f38e7a5`` adds the records of
``record-cluster-7`` (``runs/signoff.csv``).

make signoff
------------

Run ``make-signoff-8`` is ``make signoff SIGNOFF_CORES=10`` as one command in
a clean clone of ``f38e7a5`` with an empty build folder and an empty
environment (``env -i``, ``PATH`` only). Synthesis and layout of both levels
came out byte for byte as in the working tree (slice GDS ``66ae6bc3``, top
GDS ``e2ea7662``, top netlist ``873a1586``) in ten minutes. CI (``ci-8``),
``make handoff`` (``handoff-6``) and the two release runs ran beside it.
Both sign-off runs gave SIGNOFF PASS; the own checks then failed at flat
timing, so the command ended with exit status 2 after 70 minutes.

.. code-block:: text

   signoff run signoff/hiz_slice.toml -j 10
   PASS  size         2 of 2 items passed, 33 s
   PASS  rtl          6 of 6 items passed, 354 s
   PASS  bench        15 of 15 items passed, 532 s
   PASS  drc          3 of 3 items passed, 723 s
   PASS  gatesim      24 of 24 items passed, 781 s
   PASS  mutants      2 of 2 items passed, 851 s
   PASS  ir           2 of 2 items passed, 891 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/hiz_cluster.toml -j 10
   PASS  size         2 of 2 items passed, 30 s
   PASS  rtl          6 of 6 items passed, 411 s
   PASS  bench        16 of 16 items passed, 412 s
   PASS  gatesim      24 of 24 items passed, 648 s
   PASS  ir           2 of 2 items passed, 660 s
   PASS  drc          3 of 3 items passed, 1072 s
   PASS  mutants      2 of 2 items passed, 1167 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The size checks read 22,054 synthesized cells in the slice (at most 37,500)
and 18,903 logic cells at the top (at most 21,000). The record check found
every main figure within 2% of ``runs/signoff.csv``. The sign-off's slack was
setup +0.055 / +0.247 / +0.343 ns and hold +0.017 / +0.011 / +0.005 ns at SS,
TT and FF in the slice, setup +0.073 / +0.194 / +0.260 ns and hold +0.016 /
+0.010 / +0.002 ns at the top. Mutants: slice 28 of 30 and 17 of 20
(survivors 1, 13, 92, 100 and 105, as in release 1.3), top 29 of 30 and 16 of
20 (survivors 15, 90, 95, 99 and 102; 95 is new in the draw of the changed
RTL and was not analysed). Coverage of the cluster's RTL 98.95% of lines and
97.43% of branches.

Own checks
----------

Scan shift (``scan-shift-8``): every chain shifts, 8 chains and 5,481 flops in
the slice, 43 chains and 28,863 flops at the top. Power ratios
(``power-ratios-15``): 33.374 mW of standard cells at full load, as
``power-ratios-14`` in the working tree; idle 2.1%, quarter load 29.0%
(32.4% of standard cells), no macro enabled in 1,500 idle clocks. The
four-state check passed (no unknown control output in 448 clocks after
reset).

Flat timing (``flat-timing-15``) failed. Every flat path meets timing: SS
setup +0.048 ns and hold +0.016 ns, ports +0.249 and +0.024 ns; FF setup
+0.454 ns and hold +0.006 ns, ports +0.252 and +0.005 ns. The comparison of
the top's own view (the slices' timing views) with flat timing missed its
8 ps at FF:

.. code-block:: text

   views at slow: 1326 ends compared (top 724 from_slice 400 into_slice 202); the top's view is up to 2.5 ps more optimistic and 4.3 ps more pessimistic than flat timing
   views at fast: 1654 ends compared (top 1029 from_slice 399 into_slice 226); the top's view is up to 8.0 ps more optimistic and 8.1 ps more pessimistic than flat timing
   Error: view_timing.tcl, 81 the top's own view is 8.0 ps more optimistic than flat timing at fast, more than 8 ps

The worst end is ``u_slice1/scan_in[5]`` (8.013 ps), and every port path of
the top reads 7.77 ps more optimistic in the view. In release 1.3 the views
agreed within 5.6 ps at FF with the top's registers 6.7 ps before the slices'
(``clock-latency-8``); here they are 6.6 ps before (``clock-latency-9``). The
difference was not traced further, and the check's limit was not changed.

Hand-off
--------

Run ``handoff-6`` is ``make handoff`` in the same checkout once the layouts
were built (10 minutes). The model check compared the slice's three timing
views with the routed slice's own timing: at most 1.01 ps apart
(``clock_to_max`` of ``bs_req_data[59]`` at slow), none of 616 checks and 442
output arcs over 2 ps at any corner. The SDC check found 0.00 ps of difference
in worst setup and hold, overall and through each of the 562 and 1,532 ports,
at every level, mode and corner.

.. code-block:: text

   level        mode   corner  setup flow  hand-off   diff  hold flow  hand-off   diff
   hiz_slice    func   ss          47.70     47.70   0.00      17.90     17.90   0.00
   hiz_slice    func   ff         339.88    339.88   0.00       6.02      6.02   0.00
   hiz_cluster  func   ss          70.25     70.25   0.00      15.90     15.90   0.00
   hiz_cluster  func   ff         259.82    259.82   0.00       5.25      5.25   0.00
   SDC CHECK PASS

CI
--

Run ``ci-8`` is ``.ci/run`` in another clean clone of ``f38e7a5`` from an
empty environment, beside ``make-signoff-8`` (load 16): nine steps passed in
453 s.

Release runs
------------

The release runs are ``signoff run signoff/NAME.toml --release`` in the same
checkout, each with an output folder of its own (``--out
build/signoff/release-slice`` and ``release-cluster``).

.. code-block:: text

   signoff run signoff/hiz_slice.toml --release -j 4 --out build/signoff/release-slice
   PASS  rtl          6 of 6 items passed, 754 s
   PASS  bench        15 of 15 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 1608 s
   PASS  gatesim      24 of 24 items passed, 1665 s
   PASS  mutants      2 of 2 items passed, 1764 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/hiz_cluster.toml --release -j 6 --out build/signoff/release-cluster
   PASS  rtl          6 of 6 items passed, 336 s
   PASS  bench        16 of 16 items passed, 647 s
   PASS  ir           2 of 2 items passed, 661 s
   PASS  gatesim      24 of 24 items passed, 797 s
   PASS  drc          3 of 3 items passed, 1561 s
   PASS  mutants      2 of 2 items passed, 1648 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's run (``release-slice-5``, 29 minutes) and the top's
(``release-cluster-6``, 28 minutes) both gave SIGNOFF PASS; the top's
``levels`` check read ``make-signoff-8``'s slice report.

Not run
-------

``make model`` and ``make model-long`` (the protocol models, outside CI) were
not run for this release; the change lies in the top's fill-queue clocking,
which the models do not describe. No run was made on an idle machine.
