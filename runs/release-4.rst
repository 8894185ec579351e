Release 1.3
===========

Release 1.3 is commit ``09cdb19``. Its RTL, bench and flow are those of
``61cdd17`` (``runs/top-repairs-1.rst``); the commits between add the records
of ``record-cluster-6`` (``runs/signoff.csv``).

make signoff
------------

Run ``make-signoff-7`` is ``make signoff SIGNOFF_CORES=10`` as one command in
a clean clone of ``09cdb19`` with an empty build folder and an empty
environment (``env -i``, ``PATH`` only). Synthesis and layout of both levels
came out byte for byte as in the working tree (slice GDS ``66ae6bc3``, top
GDS ``b2689237``, top netlist ``8ed0c892``). CI (``ci-7``), the slice's
release run, the top's release run and ``make handoff`` (``handoff-5``) ran
beside it in turn. It ended with exit status 0 after 71 minutes.

.. code-block:: text

   signoff run signoff/hiz_slice.toml -j 10
   PASS  size         2 of 2 items passed, 30 s
   PASS  rtl          6 of 6 items passed, 396 s
   PASS  bench        15 of 15 items passed, 516 s
   PASS  drc          3 of 3 items passed, 586 s
   PASS  gatesim      24 of 24 items passed, 610 s
   PASS  ir           2 of 2 items passed, 647 s
   PASS  mutants      2 of 2 items passed, 674 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/hiz_cluster.toml -j 10
   PASS  size         2 of 2 items passed, 22 s
   PASS  rtl          6 of 6 items passed, 399 s
   PASS  bench        16 of 16 items passed, 411 s
   PASS  gatesim      24 of 24 items passed, 527 s
   PASS  ir           2 of 2 items passed, 598 s
   PASS  drc          3 of 3 items passed, 905 s
   PASS  mutants      2 of 2 items passed, 1015 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The size checks read the planned cell counts of the locked limits (25,000 and
14,000): the slice's 22,054 synthesized cells and the top's 19,389 logic cells
lie within the bars of 37,500 and 21,000. The record check found every main
figure within 2% of ``runs/signoff.csv``. The sign-off's slack was setup
+0.055 ns and hold +0.005 ns in the slice, setup +0.069 ns and hold +0.003 ns
at the top.

Own checks
----------

Scan shift (``scan-shift-7``): every chain shifts, 8 chains and 5,481 flops in
the slice, 43 chains and 28,863 flops at the top. Flat timing
(``flat-timing-14``): SS setup +0.048 ns and hold +0.018 ns, ports +0.108 and
+0.017 ns; FF setup +0.446 ns and hold +0.006 ns, ports +0.245 and +0.006 ns;
the top's view of the slices within 3.8 ps (SS) and 5.6 ps (FF) of flat timing
on the optimistic side. Power ratios (``power-ratios-11``): 33.832 mW of
standard cells at full load, as ``power-ratios-10`` in the working tree; idle
2.5%, quarter load 29.7% (33.7% of standard cells), no macro enabled in 1,500
idle clocks. The four-state check passed (no unknown control output in 448
clocks after reset).

Hand-off
--------

Run ``handoff-5`` is ``make handoff`` in the same checkout once the layouts
were built (11 minutes). The model check compared the slice's three timing
views with the routed slice's own timing: at most 1.01 ps apart
(``clock_to_max`` of ``bs_req_data[59]`` at slow), none of 616 checks and 442
output arcs over 2 ps at any corner. The SDC check read each hand-off SDC file
with the hand-off's files alone and found 0.00 ps of difference in worst setup
and hold, overall and through each of the 562 and 1,532 ports, at every level,
mode and corner.

.. code-block:: text

   level        mode   corner  setup flow  hand-off   diff  hold flow  hand-off   diff
   hiz_slice    func   ss          47.70     47.70   0.00      17.90     17.90   0.00
   hiz_slice    func   ff         339.88    339.88   0.00       6.02      6.02   0.00
   hiz_cluster  func   ss          63.95     63.95   0.00      14.09     14.09   0.00
   hiz_cluster  func   ff         250.27    250.27   0.00       6.11      6.11   0.00
   SDC CHECK PASS

CI
--

Run ``ci-7`` is ``.ci/run`` in another clean clone of ``09cdb19`` from an
empty environment, beside ``make-signoff-7`` (load 13): nine steps passed in
432 s.

Release runs
------------

The release runs are ``signoff run signoff/NAME.toml --release`` in the same
checkout, each with an output folder of its own (``--out
build/signoff/release-slice`` and ``release-cluster``), so that
``make-signoff-7``'s reports stayed in place.

.. code-block:: text

   signoff run signoff/hiz_slice.toml --release -j 4 --out build/signoff/release-slice
   PASS  rtl          6 of 6 items passed, 977 s
   PASS  bench        15 of 15 items passed, 1112 s
   PASS  drc          3 of 3 items passed, 1323 s
   PASS  gatesim      24 of 24 items passed, 1351 s
   PASS  mutants      2 of 2 items passed, 1462 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/hiz_cluster.toml --release -j 6 --out build/signoff/release-cluster
   PASS  rtl          6 of 6 items passed, 642 s
   PASS  bench        16 of 16 items passed, 725 s
   PASS  ir           2 of 2 items passed, 773 s
   PASS  gatesim      24 of 24 items passed, 957 s
   PASS  drc          3 of 3 items passed, 1724 s
   PASS  mutants      2 of 2 items passed, 1829 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's run (``release-slice-4``, 24 minutes) and the top's
(``release-cluster-5``, 31 minutes) both gave SIGNOFF PASS; the top's
``levels`` check read ``make-signoff-7``'s slice report.

Not run
-------

``make model`` and ``make model-long`` (the protocol models, outside CI) were
not run for this release; the models describe message order and the slice's
pipeline, and the repairs lie in the top's port registers and counters. No
run was made on an idle machine.
