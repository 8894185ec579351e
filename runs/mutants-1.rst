Mutants of the slice
====================

Runs ``mut-slice-2`` and ``mut-slice-3`` are ``signoff run
signoff/hiz_slice.toml --only bench,mutants`` at commits ``1084f1b`` and
``56ac1eb``, after ``signoff-slice-full-2`` had found 24 of 30 mutants caught
(at least 26) and 13 of 20 in control logic (at least 14). They took 21 and
26 minutes. The draw is the same in every run, because it comes from the RTL's
text, which is frozen.

============================  =============  =============  =============
Figure                        full-2         mut-slice-2    mut-slice-3
============================  =============  =============  =============
All, caught of 30             24             24             28
Control, caught of 20         13             12             17
============================  =============  =============  =============

``mut-slice-2`` ran with the bench cases for MC-5, MC-6 and the joined retire,
which changed the traffic of run ``ambiguous``; survivor 103 (the last
completion's merge written in every clock of a completion) was caught there
before and not after, so control fell to 12.

The cases of ``56ac1eb`` were written for the survivors. A sign-off mutant
changes one pass of a loop, that is one of the sixteen pending entries, and the
report does not say which, so each case takes all sixteen entries through its
condition: every entry filled with completions held back and quads of each
tile 16 clocks apart (so that they read the entry, not a forwarding register),
several outstanding read-modify-writes on one tile returned one by one,
thirteen flagged entries under a full-rate stream of other tiles' ambiguous
quads, stencil-only changes and an empty quad on a constant-stencil tile, and a
victim choice read through the MISSES register. Each was seen to catch its
mutant, applied by hand to one entry of a scratch RTL copy.

Survivors of ``mut-slice-3``:

.. code-block:: text

   1    all      round-robin choice, one bit of the high set stuck at 0
   13   all      scan_en inverted at the entry gate's SE pin
   92   control  live metadata also taken from rejected quads
   100  control  the pending table's gate enable stuck open
   105  control  the service read's set chosen as if always reading

Mutants 13 and 100 only keep a gated clock running. 92 writes a value that
always equals the entry's own copy, because a rejected quad's result is the
metadata it decided on, and 105 reloads the macro address only in clocks with
no read. None of these four can be seen at the ports. Survivor 1 changes the
retire order at one entry only; a case that puts the MC-6 starvation through
each of the sixteen entries would reach it, and is not written.

The top
-------

Run ``mut-top-1`` is ``signoff run signoff/hiz_cluster.toml --only
bench,mutants`` at ``56ac1eb`` (33 minutes). The top's draw runs over both
levels' RTL. Control logic now passes (at least 14 of 20), and 23 of 30 are
caught in the draw over all modules (at least 26), against 22 and 13 in
``signoff-cluster-full-1`` with the older bench.

.. code-block:: text

   1    slice  pending.sv:91    one bit of the pending-way query inverted
   3    top    regfile.sv:161   a slice's completion errors not counted
   14   top    cpl_router.sv:34 a reset constant of the completion valid flags
   20   slice  update.sv:158    the wait for a pending count not released by completions
   22   top    ram.sv:23        bit 120 of a backing-store read (a reserved bit) inverted
   25   slice  pkg.sv:77        one bit of the pseudo-LRU update
   27   slice  pending.sv       bit 36 of an entry's live metadata written inverted

The miss is listed in ``signoff/pending``; each survivor other than 22, whose
bit the design never reads, needs a better test.
