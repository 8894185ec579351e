Release 1.2
===========

Release 1.2 is commit ``5e60e02``. Its flow is that of ``ce97e55``; the
commit adds the record runs' figures (``runs/signoff.csv``) and documents.

Record runs
-----------

``record-slice-3`` and ``record-cluster-3`` are ``signoff run
signoff/NAME.toml --record`` in the working tree of ``ce97e55`` on its layouts
(slice GDS ``66ae6bc3``, top GDS ``1769cc1f``, top netlist ``7e814c04``), the
slice with 8 cores and the top with 12. Both gave SIGNOFF PASS (the slice 28
checks, the top 29 with ``levels``). A ``git checkout`` of
``runs/signoff.csv``, made to drop an earlier top run's figures, also dropped
the slice's rows that ``record-slice-3`` had written; they were written back
from that run's ``report.json`` in the file's own format, and equal the rows
that the run had written (``git diff`` of both was read).

An earlier slice record run (``record-slice-2``) was stopped: it began before
the slice's GDS was written and failed ``lvs``. An earlier top record run
(``record-cluster-2``) was stopped when ``make flat-timing`` in the same
working tree began to synthesize the top again: ``make layout-cluster`` had
read the top's synthesis checksum before the slice's new slow view was
written, so the top then in the build was synthesized on the slice view of
the layout before. The top was laid out again from its new synthesis, as a
clean build makes it, and those are release 1.2's layouts.

make signoff
------------

Run ``make-signoff-6`` is ``make signoff SIGNOFF_CORES=14`` as one command in
a clean clone of ``5e60e02`` with an empty build folder and an empty
environment (``env -i``, ``PATH`` only). Synthesis and layout of both levels
came out byte for byte as in the working tree (slice GDS ``66ae6bc3``, top
GDS ``1769cc1f``, top netlist ``7e814c04``). It started at 00:27; CI
(``ci-6``) and ``make handoff`` (``handoff-4``) ran beside it, and from
01:13 the slice's release run, from 01:50 the top's.

.. code-block:: text

   signoff run signoff/hiz_slice.toml -j 14
   PASS  bench        15 of 15 items passed, 560 s
   PASS  rtl          6 of 6 items passed, 753 s
   PASS  drc          3 of 3 items passed, 943 s
   PASS  gatesim      24 of 24 items passed, 1218 s
   PASS  mutants      2 of 2 items passed, 1270 s
   PASS  ir           2 of 2 items passed, 1421 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/hiz_cluster.toml -j 14
   PASS  bench        16 of 16 items passed, 459 s
   PASS  rtl          6 of 6 items passed, 578 s
   PASS  gatesim      24 of 24 items passed, 806 s
   PASS  ir           2 of 2 items passed, 1555 s
   PASS  mutants      2 of 2 items passed, 1965 s
   PASS  drc          3 of 3 items passed, 2109 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every check passed, and the record check found every main figure within 2%
of ``record-slice-3`` and ``record-cluster-3``.

Hand-off
--------

Run ``handoff-4`` is ``make handoff`` in the same checkout once its layouts
were built, beside the sign-off (23 minutes). The model check compared the
slice's three timing views with the routed slice's own timing: at most
1.01 ps apart (``clock_to_max`` of ``bs_req_data[59]`` at slow), none of 616
checks and 442 output arcs over 2 ps at any corner. The SDC check read each
of the twelve hand-off SDC files with the hand-off's files alone and found
0.00 ps of difference in worst setup and hold, overall and through every port,
at every level, mode and corner.

.. code-block:: text

   level        mode   corner  setup flow  hand-off   diff  hold flow  hand-off   diff
   hiz_slice    func   ss          47.70     47.70   0.00      17.90     17.90   0.00
   hiz_slice    func   ff         339.88    339.88   0.00       6.02      6.02   0.00
   hiz_cluster  func   ss          65.42     65.42   0.00      25.16     25.16   0.00
   hiz_cluster  func   ff         263.41    263.41   0.00       5.14      5.14   0.00
   SDC CHECK PASS

CI
--

Run ``ci-6`` is ``.ci/run`` in another clean clone of ``5e60e02`` from an
empty environment, beside ``make-signoff-6`` (load 17): nine steps passed in
1,105 s, within the aim of 20 minutes.

Release runs
------------

The release runs are ``signoff run signoff/NAME.toml --release`` in the same
checkout, each with an output folder of its own (``--out
build/signoff/release-slice`` and ``release-cluster``), so that
``make-signoff-6``'s reports stayed in place. The slice's run
(``release-slice-3``, 6 cores) ran from 01:13 to 01:59 beside the top's
sign-off, the top's (``release-cluster-4``, 6 cores) from 01:50 beside the own
checks.

.. code-block:: text

   signoff run signoff/hiz_slice.toml --release -j 6 --out build/signoff/release-slice
   PASS  rtl          6 of 6 items passed, 1033 s
   PASS  bench        15 of 15 items passed, 2200 s
   PASS  gatesim      24 of 24 items passed, 2654 s
   PASS  ir           2 of 2 items passed, 2654 s
   PASS  drc          3 of 3 items passed, 2654 s
   PASS  mutants      2 of 2 items passed, 2773 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

``make-signoff-6`` then ran the own checks in the same checkout. Scan shift
(``scan-shift-5``): every chain shifts, 8 chains and 5,481 flops in the slice
and 42 chains and 28,503 flops at the top. Flat timing (``flat-timing-12``,
both netlists with their parasitics): SS setup +0.048 ns and hold +0.018 ns,
ports +0.254 and +0.028 ns; FF setup +0.452 ns and hold +0.006 ns, ports
+0.262 and +0.002 ns. The top's slice views lie within 4.9 ps (SS) and 3.4 ps
(FF) of flat timing on the optimistic side (5.2 and 1.4 ps on the
pessimistic). Power ratios (``power-ratios-9``): 33.621 mW of standard cells
at full load, as ``power-ratios-8`` in the working tree; idle 2.3%, quarter
load 29.5% (33.3% of standard cells), no macro enabled in 1,500 idle clocks.
The four-state check passed (``xcheck``: no unknown control output in 448
clocks after reset). ``make-signoff-6`` ended with exit status 0 after
137 minutes.

.. code-block:: text

   signoff run signoff/hiz_cluster.toml --release -j 6 --out build/signoff/release-cluster
   PASS  rtl          6 of 6 items passed, 732 s
   PASS  routing      6 of 6 items passed, 860 s
   PASS  bench        16 of 16 items passed, 987 s
   PASS  ir           2 of 2 items passed, 1040 s
   PASS  gatesim      24 of 24 items passed, 1245 s
   PASS  drc          3 of 3 items passed, 2299 s
   PASS  mutants      2 of 2 items passed, 2393 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both release runs passed every check with the figures of ``make-signoff-6``.
The pending list is empty, so nothing is open under the release bars.
