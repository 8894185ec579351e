Recorded whole sign-off of the slice
====================================

Run ``signoff-slice-full-3`` is ``signoff run signoff/hiz_slice.toml --record
-j 4`` on ``layout-slice-4``, from a checkout of commit ``c458d8d`` (the bench
cases of ``56ac1eb``). It took 78 minutes beside the top's runs and CI.

.. code-block:: text

   PASS  lock placement grid size structure design lvs crossings equiv parasitics
         electrical slack corners routing macros exceptions constrained clocks sdc
         rtl bench power coverage ir drc gatesim mutants goals        (28 checks)
   FAIL  record       fail pending/*: nothing fails under the pending row
                      hiz_*:record: remove the row
                      note: 27 figures were written to runs/signoff.csv, not compared
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hiz_slice (not signed off)

Every check of the slice passed. The one failure is the pending row that had
kept the record check open until a recorded run existed: this run wrote
``runs/signoff.csv``, so nothing failed under the row any more. The file is
committed and the row now names only the top (``hiz_cluster:record``). The
slice's next whole run is expected to give SIGNOFF PASS; it was not run again
in this session.

Figures as recorded: setup slack +0.039 ns, hold slack +0.006 ns, power
37.0 mW, 25,237 placed cells (22,085 synthesized), 4,091 um2 of cells on a
9,769 um2 core, 201.5 mm of wire. Mutants: 28 of 30 and 17 of 20 caught, as in
``mut-slice-3``.
