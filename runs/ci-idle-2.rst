CI time: the bench compiled as one function per run
====================================================

Cause
-----

In ``ci-idle-1`` (clean clone of ``916ce46``, 2,999 s) each level's function
checks took about 47 minutes, and the sign-off's logs show where: the bench's
simulator build started at 06:09:40 and the runs at 06:34:33, and all twelve
runs then ended within a second. 25 of the bench check's 25.5 minutes were the
C++ compile of the bench, and the mutant check compiled it once more.

The simulator inlines every task into the process that calls it. All twelve
runs were called from the bench's one ``initial`` process, so the generated
code held one coroutine of 277,000 lines, in a single C++ file of 20 MB
(``Vbench_hiz_cluster_tb__0.cpp``), which the compiler takes 25 minutes over at
``-O1`` on one core. The next largest file was 0.7 MB. Most of its lines are
the reference model's ``meta_of``, whose 64-pixel loop is unrolled at each of
its 64 call sites.

Fix
---

Commit ``fcdef27`` forks each run from the ``initial`` process as a process of
its own and joins it at once (``tb/hiz_cluster_tb.sv``, the run selection).
The simulator then generates one function per run; the largest is one run's,
and the same build took 71 s. Nothing that a run does changed: with the
sign-off's seed, the twelve runs' logs equal those of ``ci-idle-1`` line for
line (wall-clock lines aside), an unknown run name still fails (``no run
named nonesuch``), and ``make bench`` with the white-box checks passes.

Two other ways were tried in a scratch copy and not kept: marking the tasks as
not to be inlined (the simulator refuses tasks that touch the module's
signals), and marking only the reference model's pure functions so (the file
fell to 7.9 MB, and the build to 30 s together with the fork; it needs a
simulator-specific comment in the bench, which the fork alone does not).

Run ``ci-idle-2``
-----------------

``.ci/run`` from an empty environment (``env -i``) on a clean clone of
``fcdef27``, with no other work on the machine (load 1.8 at the start):

.. code-block:: text

   ci: synth-slice passed after 6 s
   ci: place-slice passed after 10 s
   ci: check-place-slice passed after 1 s
   ci: equiv-slice passed after 14 s
   ci: synth-cluster passed after 4 s
   ci: ci-early passed after 219 s
   ci: check-floorplan passed after 1 s
   ci: ci-function-cluster passed after 491 s
   ci: ci-function-slice passed after 301 s
   ci: 9 passed, 0 failed
   ci: 556 s, load 4.87 7.48 6.30

==========================  ===============  ===============
Step                        ``ci-idle-1``    ``ci-idle-2``
==========================  ===============  ===============
bench (slice / top)         1527 / 1552 s    143 / 139 s
mutants (slice / top)       2797 / 2957 s    298 / 489 s
function checks, slice      2799 s           301 s
function checks, top        2960 s           491 s
whole CI                    2,999 s          556 s
==========================  ===============  ===============

The check times are the sign-off's own, which count from the check's start
(bench and coverage share one build). The mutant results are those of
``ci-idle-1``: the same survivors at both levels (slice 1, 13, 92, 100, 105;
top 14, 90, 99, 102). CI's aim of 20 minutes is met, with no step left out.

Run ``ci-idle-3``
-----------------

The same command on a clean clone of ``b480a5c``, the commit with the new top
(``runs/make-signoff-4.rst``), with no other work on the machine (load 0.87 at
the start):

.. code-block:: text

   ci: synth-slice passed after 11 s
   ci: place-slice passed after 15 s
   ci: check-place-slice passed after 1 s
   ci: equiv-slice passed after 29 s
   ci: synth-cluster passed after 6 s
   ci: ci-early passed after 291 s
   ci: check-floorplan passed after 1 s
   ci: ci-function-cluster passed after 546 s
   ci: ci-function-slice passed after 352 s
   ci: 9 passed, 0 failed
   ci: 706 s, load 4.53 6.50 5.22

Each step of more than a second took 11% to 107% longer than in
``ci-idle-2``, with the same bench; the commits differ in the abstract stage
and the top's clock tree stage, which CI does not run, and in records. The
machine was replaced between the two runs; the cause was not looked into
further. The aim of 20 minutes is met.
