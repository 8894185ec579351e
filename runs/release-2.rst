Release runs, release 1.1
=========================

The release runs are ``signoff run signoff/NAME.toml --release`` in the clean
checkout of commit ``05113a2`` where ``make-signoff-5`` had just built and
signed off the layouts. The slice's run (``release-slice-2``, 8 cores) ran from
19:38 to 20:08 beside that run's own checks and ``make handoff``; the top's
(``release-cluster-3``, 10 cores) from 20:09, beside the last own checks, with
the slice's release run in the same checkout for its ``levels`` check.

.. code-block:: text

   signoff run signoff/hiz_slice.toml --release -j 8
   PASS  routing      6 of 6 items passed, 615 s
   PASS  rtl          6 of 6 items passed, 1146 s
   PASS  bench        15 of 15 items passed, 1551 s
   PASS  drc          3 of 3 items passed, 1639 s
   PASS  gatesim      24 of 24 items passed, 1681 s
   PASS  ir           2 of 2 items passed, 1784 s
   PASS  mutants      2 of 2 items passed, 1788 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/hiz_cluster.toml --release -j 10
   PASS  bench        16 of 16 items passed, 548 s
   PASS  rtl          6 of 6 items passed, 805 s
   PASS  gatesim      24 of 24 items passed, 1049 s
   PASS  routing      6 of 6 items passed, 1103 s
   PASS  ir           2 of 2 items passed, 1225 s
   PASS  mutants      2 of 2 items passed, 1949 s
   PASS  drc          3 of 3 items passed, 1985 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hiz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every check passed in both runs, with the figures of ``make-signoff-5``. The
pending list is empty, so nothing is open under the release bars.
