Release 1.5
===========

Release 1.5 is commit ``cd43781``. Its RTL is that of ``435d3ba`` (release
1.4's), its flow that of ``8c5a126`` (``runs/queue-gates-2.rst``: after the
clock tree's setup repair, slew buffers whose sinks a larger driver serves
are taken out, and clock leaves that larger registers slow take larger
drivers); ``9c2f528`` adds the records of ``record-cluster-9``
(``runs/signoff.csv``) and ``cd43781`` the README's account of them. The
slice's layout is release 1.2's.

make signoff
------------

Run ``make-signoff-9`` is ``make signoff SIGNOFF_CORES=10`` as one command in
a clean clone of ``cd43781`` with an empty build folder and an empty
environment (``env -i`` with ``PATH`` and an empty ``HOME``). Synthesis and
layout of both levels came out byte for byte as in the working tree (slice
GDS ``66ae6bc3``, top GDS ``9501d2ce``, top netlist ``10cd2cfe``) in ten
minutes. The slice's release run, CI (``ci-9``, on ``e3aa8c2``) and ``make
handoff`` (``handoff-7``) ran beside it, and the top's release run once the
slice's sign-off had ended. Both sign-off runs gave SIGNOFF PASS and the own
checks passed: the command ended with exit status 0 after 76 minutes.

.. code-block:: text

   signoff run signoff/hiz_slice.toml -j 10
   PASS  rtl          6 of 6 items passed, 416 s
   PASS  coverage     3 of 3 items passed, 726 s
   PASS  bench        15 of 15 items passed, 780 s
   PASS  drc          3 of 3 items passed, 803 s
   PASS  gatesim      24 of 24 items passed, 873 s
   PASS  mutants      2 of 2 items passed, 941 s
   PASS  ir           2 of 2 items passed, 978 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/hiz_cluster.toml -j 10
   PASS  rtl          6 of 6 items passed, 402 s
   PASS  bench        16 of 16 items passed, 480 s
   PASS  gatesim      24 of 24 items passed, 594 s
   PASS  ir           2 of 2 items passed, 754 s
   PASS  clocks       16 of 16 items passed, 808 s
   PASS  drc          3 of 3 items passed, 1196 s
   PASS  mutants      2 of 2 items passed, 1267 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The size checks read 22,054 synthesized cells in the slice (at most 37,500)
and 18,961 at the top. The record check found every main figure within 2% of
``runs/signoff.csv``. The sign-off's slack was setup +0.055 / +0.247 /
+0.343 ns and hold +0.017 / +0.011 / +0.005 ns at SS, TT and FF in the slice,
and at the top setup +0.087 ns and hold +0.004 ns over all corners (by corner
in ``record-cluster-9``, the same layout: setup +0.087 / +0.196 / +0.249 ns,
hold +0.018 / +0.012 / +0.004 ns). Mutants: slice 28 of 30 and 17 of 20
(survivors 1, 13, 92, 100 and 105), top 29 of 30 and 16 of 20 (survivors 15,
90, 95, 99 and 102), as in release 1.4. Coverage of the slice's RTL 99.69% of
lines and 98.32% of branches, of the cluster's 98.95% and 97.43%.

Own checks
----------

Scan shift (``scan-shift-9``): every chain shifts, 8 chains and 5,481 flops in
the slice, 43 chains and 28,863 flops at the top, 814 clocks.

Flat timing (``flat-timing-17``) passed. SS: setup +0.048 ns, hold +0.017 ns,
ports +0.175 and +0.017 ns; FF: setup +0.453 ns, hold +0.006 ns, ports +0.245
and +0.006 ns. The top's own view against flat timing:

.. code-block:: text

   views at slow: 1361 ends compared (top 780 from_slice 397 into_slice 184); the top's view is up to 6.4 ps more optimistic and 6.5 ps more pessimistic than flat timing
   views at fast: 1595 ends compared (top 1036 from_slice 374 into_slice 185); the top's view is up to 3.5 ps more optimistic and 3.4 ps more pessimistic than flat timing

Power ratios (``power-ratios-17``), as ``power-ratios-16`` in the working
tree: 33.309 mW of standard cells at full load (top 7.748 mW, slices 6.375,
6.397, 6.427 and 6.362 mW) and 28.800 mW of macro estimate; idle 0.701 mW
(2.1%), quarter load 10.777 mW (32.4% of standard cells, 28.9% in total); no
macro enabled in 1,500 idle clocks. POWER RATIOS PASS.

The four-state check passed (no unknown control output in 448 clocks after
reset).

Hand-off
--------

Run ``handoff-7`` is ``make handoff`` in the same checkout once the layouts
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
   hiz_cluster  func   ss          86.91     86.91   0.00      17.47     17.47   0.00
   hiz_cluster  func   ff         248.38    248.38   0.00       6.04      6.04   0.00
   SDC CHECK PASS

CI
--

Run ``ci-9`` is ``.ci/run`` in another clean clone, of ``e3aa8c2`` (release
1.5 with the retire-order check's time unit and the README line about it),
from an empty environment, beside ``make-signoff-9``: nine steps passed in
635 s.

Figures
-------

``summary-figures-7`` (``make summary-figures`` on ``make-signoff-9``'s two
reports): worst static drop 0.326% / 0.303% of ``VDD`` / ``VSS`` in the slice
and 1.295% / 1.248% at the top, 2.026% / 1.938% summed at 1.25 x full load;
SLVT 3.5% of the slice's 24,027 cells, 4.4% of the top's 23,477 and 3.7% of
the cluster's 119,585.

``power-breakdown-5`` (``make power-breakdown`` after ``make-signoff-9``'s
power ratios) failed: the top's cells add up to 7.7566 mW, 0.0086 mW (0.11%)
over the top's share of the tool's own total, 7.7480 mW, and the check allows
0.1%. The excess is in internal power (4.2269 against 4.2193 mW) and leakage
(0.0305 against 0.0296 mW); each slice's cells add up to its own figure
exactly. The gap lies in the power tool's own figures: in the one call that
gives both, its total (142.9370 mW) is 0.0087 mW below the sum of its groups
(sequential 13.4219, combinational 6.3914, clock 13.5041, macro 109.6282:
142.9456 mW), and the sum over every instance equals the groups' sum. The
breakdown takes the top as what the slices and macros leave of the total, so
the top carries the gap. A run of the breakdown on release 1.4's layout in the
working tree shows the same gap (0.0087 mW, total 143.0023 against groups
143.0110). Which instances the total leaves out was not found; the check and
its allowance are unchanged, and the failure is listed as open in the
README. By that breakdown the L2 port
unit reads 0.135 mW at full load.

Release runs
------------

The release runs are ``signoff run signoff/NAME.toml --release`` in the same
checkout, each with an output folder of its own (``--out
build/signoff/release-slice`` and ``release-cluster``).

.. code-block:: text

   signoff run signoff/hiz_slice.toml --release -j 4 --out build/signoff/release-slice
   PASS  equiv        6 of 6 items passed, 652 s
   PASS  bench        15 of 15 items passed, 679 s
   PASS  rtl          6 of 6 items passed, 748 s
   PASS  drc          3 of 3 items passed, 1817 s
   PASS  mutants      2 of 2 items passed, 2062 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/hiz_cluster.toml --release -j 4 --out build/signoff/release-cluster
   PASS  rtl          6 of 6 items passed, 665 s
   PASS  ir           2 of 2 items passed, 840 s
   PASS  bench        16 of 16 items passed, 869 s
   PASS  gatesim      24 of 24 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 2158 s
   PASS  mutants      2 of 2 items passed, 2323 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's run (``release-slice-6``, 34 minutes) and the top's
(``release-cluster-7``, 41 minutes) both gave SIGNOFF PASS; the top's
``levels`` check read ``make-signoff-9``'s slice report.

Not run
-------

``make model`` and ``make model-long`` (the protocol models, outside CI) were
not run for this release; the change lies in the top's layout flow, which the
models do not describe. ``make crosstalk``, ``make clock-latency`` and ``make
repair-census`` were not run again in the clean checkout: their figures are
those of ``crosstalk-7``, ``clock-latency-10`` and ``repair-census-7`` in the
working tree, on the same layouts byte for byte. No run was made on an idle
machine.
