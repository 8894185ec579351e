Release runs
============

The release runs are ``signoff run signoff/NAME.toml --release`` in a clean
checkout of commit ``1080ea0`` with an empty build folder, after ``make
synth-slice layout-slice synth-cluster layout-cluster`` there (4 minutes,
identical GDS, netlists and views to ``layout-slice-10`` and
``layout-cluster-15``). They ran beside ``make-signoff-1`` in a second clean
checkout, with 6 cores each.

Slice
-----

``release-slice-1`` (01:23 to 02:55, 5,484 s of checks):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       29 of 29 items passed
   figures: ... power_mw=36.971 period_ns=1.111 setup_slack_ns=0.041505 hold_slack_ns=0.003979 ...
   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

``release-cluster-1`` (02:55 to 04:35) passed every check but one, ``levels``
among them, and failed the comparison with the record:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       28 of 29 items passed, 0 s
           fail power_mw: 175.81, recorded as 27.928 (within 0.559)
   figures: ... power_mw=175.81 period_ns=1.111 setup_slack_ns=0.022328 hold_slack_ns=0.001564 ...
   SIGNOFF FAIL hiz_cluster (not signed off): 29 passed; failed: record; ...

The recorded top power (27.93 mW) was written by ``signoff-cluster-full-2``,
whose ``levels`` check failed and whose power therefore left out the four
slices. With the slice's own run in the same checkout, the top counts each
slice with the 36.97 mW of that run. The record was renewed by a run of the
power check alone with ``--record`` in the release checkout
(``record-power-1``), committed in ``runs/signoff.csv``, and the top's release
run was repeated on it (``release-cluster-2``).

``release-cluster-2`` ran at commit ``916ce46`` in the same checkout, on the
same layouts and with the slice's run of ``release-slice-1`` beside it. Its
changes since ``1080ea0`` are own checks, records and documents and the
renewed record; no RTL, constraint, flow stage, sign-off configuration or
file of the sign-off's bench changed. With the machine otherwise idle and 14
cores it took 50 minutes (3,011 s of checks), against 100 minutes for
``release-cluster-1`` beside ``make-signoff-1``:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1871 s
   PASS  routing      6 of 6 items passed, 1828 s
   PASS  drc          3 of 3 items passed, 2618 s
   PASS  mutants      2 of 2 items passed, 2794 s
   PASS  power        4 of 4 items passed, 2892 s
   PASS  ir           2 of 2 items passed, 3011 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   figures: ... power_mw=175.81 period_ns=1.111 setup_slack_ns=0.022328 hold_slack_ns=0.001564 ...
   SIGNOFF PASS hiz_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's static IR drop in the release runs is 1.286% on ``VDD`` and 1.241%
on ``VSS``, against 0.55% and 0.60% in ``signoff-cluster-full-2``, because the
slices' current now flows through the top's mesh; the limit is 1.8%.
