Retire rule and the bundle latency
==================================

Runs ``bench-retire-1`` to ``bench-retire-3`` are ``make bench`` (all twelve
runs, Verilator) on the RTL of commits ``80c5d43`` and ``b4ddd5b``, with
scratch copies of the RTL for the probes below. Each build took 7 to 12 minutes
on a loaded machine, and the runs about a second together.

Starting point
--------------

With a retire blocked while any quad of its tile was in S1 to S3, and issue held
until the retire fired, run ``bundle`` measured hits of up to 17 clocks against
the limit of 12 (specification, section Hit latency).

First change and a wiring fault
-------------------------------

Commit ``80c5d43`` lets the retire fire with quads of its tile in S1 and S2,
masks the pending match with the valid entries in S2 and S3, and makes the hold
one clock. Its first build failed eight runs with wrong verdicts and wrong tile
bounds after a flush:

.. code-block:: text

   decision   ERROR 1: cycle 824: tag 110 tile 01045: verdict 2, model expects 3:[9722623,16777215] ...
   same_tile  ERROR 1: cycle 5049: tag 559 tile 0481d: accepted, but a covered pixel fails ...
   flush      ERROR 25: tile 0403a after flush holds [896,1960] ..., which does not cover its pixels [787,1960]

Probes on scratch copies separated the parts. The masks alone with the old
retire rule passed every run but ``bundle``, and so did the one-clock hold
alone, while the new rule failed even when the retire waited for S1 to S3 to be
empty. A trace of the S3 mask showed a quad whose match named an entry while
the entry-valid vector read zero everywhere: the new ``entry_valid`` input of
``u_update`` had been left unconnected in ``hiz_slice.sv``, so every S3 quad
took its tile as not pending and pending tiles got second entries. The
Verilator build had warned (PINMISSING) under ``-Wno-lint``; ``make lint``
reports it. With the port connected, every run passed but ``bundle``, at 14
clocks.

Second change
-------------

A trace of ``bundle`` showed the one-clock hold working as specified: one gap,
and the retire in it. The hit three clocks late was the fourth quad of a bundle
behind it, because the gap held one more quad in the intake buffer and the
crossbar's ready loop then gave up two more slots. In that run every quad in
S3 is an accepted quad of the flagged tile, so commit ``b4ddd5b`` lets the
retire join such a quad and write its result (which the quad also loads into
the first forwarding register). It also chooses among flagged entries round
robin, after the pipeline model showed a lower entry flagged again and again
taking every gap from a higher one (MC-6 in *Quadrille-HIZ design review*).

Results
-------

================  ===============  ================  ===============
Run               Before           ``80c5d43``       ``b4ddd5b``
================  ===============  ================  ===============
bundle            17 clocks, FAIL  14 clocks, FAIL   11 clocks, PASS
other 11 runs     PASS             PASS              PASS
================  ===============  ================  ===============

The bench drives no case yet that reaches MC-5 (a freed entry allocated to
another tile under a stale match) or MC-6 at the ports; both rest on the
pipeline model alone until such cases are added.
