The slice's timing views agree with its own timing
====================================================

This record follows ``views-1``, whose model check failed on nine input
checks, and gives the cause, the fix and what it changed at the top.

Cause
-----

``views-1`` put the difference down to two state-dependent arcs that the two
timers read differently. That was wrong: the input slews are equal in both
timers (196.4 ps at the ``AO332x1_ASAP7_75t_R`` on the worst path from
``quad_data[25]``), and the delay calculation of the layout tool showed about
18 ps more on its A2 to Y arc than OpenSTA's. The layout tool's timer, by
default, times the inputs of a gate that one signal drives as switching
together, and adds the delay of a joint switch; OpenSTA, the sign-off's timer,
times each input on its own. The seven ``quad_data`` inputs of the nine checks
each reach such a gate on several of its inputs, behind their slow hold buffers
(``runs/views-1.rst``, section Input buffers), which is why they, and not the
other inputs, parted.

Fix
---

The abstract stage (``flow/abstract.tcl``) now calls the layout hook
``view_timing_options`` after reading the parasitics, which makes the layout
tool time the inputs of a gate one by one (``tools/README.rst`` names the
option). The slice's layout is unchanged: slice GDS ``5778a522`` as before.
Only the views' data arcs change; their clock tree arcs and the latency figures
of ``views/*.clock`` are the same to the tenth of a picosecond.

Run ``views-2`` is ``scripts/model_check.tcl`` at SS, TT and FF, three
sessions side by side, on the views of commit ``eb14196`` and the routed slice
of the same checkout (the views and check of ``make model-check``, read from
the build folder rather than the hand-off):

.. code-block:: text

   model check at slow: ... setup -0.20 ps (bs_fill_data[59] rise), 616 compared, 0 over 2 ps;
     hold +0.15 ps (bs_fill_data[59] rise), 616 compared, 0 over 2 ps;
     clock_to_max +0.90 ps (bs_req_data[58] fall), 442 compared, 0 over 2 ps;
     clock_to_min -0.33 ps (bs_req_data[33] fall), 442 compared, 0 over 2 ps;
   model check at slow: passed
   model check at typical: ... setup -0.17 ps ..., hold +0.12 ps ..., clock_to_max +0.51 ps ...
   model check at typical: passed
   model check at fast: ... setup -0.13 ps ..., hold +0.14 ps ..., clock_to_max +0.50 ps ...
   model check at fast: passed

==============================  ==========================  ==========================
Figure (largest difference)     ``views-1``                 ``views-2``
==============================  ==========================  ==========================
Setup, SS / TT / FF             +26.28 / +16.97 / +12.34 ps  -0.20 / -0.17 / -0.13 ps
Hold, SS / TT / FF              +8.61 / +5.60 / +4.00 ps     +0.15 / +0.12 / +0.14 ps
Clock to output, SS             +0.90 ps                     +0.90 ps
Checks over 2 ps, SS            9 setup, 2 hold              none
==============================  ==========================  ==========================

The top with the new views
--------------------------

The views feed the top's placement, so the top's layout changed. Its first
build on the new views (``layout-cluster-16``, commit ``eb14196``) came out
with 931 hold buffers, against 332 in ``layout-cluster-15``, and
``make flat-timing`` (``flat-timing-8``) passed flat timing (SS setup +0.036,
hold +0.018 ns; FF +0.440, +0.005 ns) but failed its comparison of the two
views: the top's own view read port paths 30.3 ps more optimistic than flat
timing at SS and 11.2 ps at FF, against a tolerance of 8 ps.

``make clock-latency`` on that layout gave the cause: the top's registers
took the clock at 342.0 ps at SS and the slices' registers at 315.4 ps. The
port budgets count from the register nearest the mean clock arrival
(``sdc.tcl`` of the sign-off), which in flat timing is mostly slice registers
and in the top's own view only top registers, so the 27 ps between the two
groups showed on every port path. The balance step of the tree
(``flow/cts.tcl``) had read the slice clock pins at 184.9 ps before it added
delay stages and kept that figure as its target. In this placement the stock
tree had hung seven buffers (45.8 fF) on the root gate, whose output then rose
in 68 ps. Each delay stage takes its branch's loads off the root gate and
leaves it two, so the gate and the trunk behind it ran about 30 ps faster once
the stages were in, and the pins ended at 155 ps: the target was stale. In
``layout-cluster-15`` the same step had moved the pins by 3 ps only.

The balance step now measures its target again after every stage and trim
(commit ``8e7962f``, ``flow/clock_trunk.tcl``, ``delay_to_target``). It then
took three stages instead of five, against 314.4 ps rather than 343.6 ps
(``build/hiz_cluster/cts_balance.rpt``), and the rebuilt top
(``layout-cluster-17``, top GDS ``45d41685``, netlist ``f376c03a``) has 322
hold buffers.

=====================================  ===================  ===================  ===================
Figure                                 ``layout-cluster-15``  ``layout-cluster-16``  ``layout-cluster-17``
=====================================  ===================  ===================  ===================
Slice views                            ``views-1``          ``views-2``          ``views-2``
Balance target from                    before the stages    before the stages    every stage
Top registers / slice registers, SS    318.2 / 316.9 ps     342.0 / 315.4 ps     317.0 / 316.7 ps
Top registers / slice registers, TT    241.1 / 240.3 ps     256.2 / 241.2 ps     236.1 / 242.3 ps
Top registers / slice registers, FF    200.7 / 201.0 ps     210.6 / 203.1 ps     193.4 / 204.3 ps
``axi_clk`` registers, SS / FF         316.3 / 201.9 ps     348.7 / 222.6 ps     319.9 / 204.1 ps
Hold buffers, top                      332                  931                  322
Clock tree and delay cells, top        172                  146                  141
Placed cells, top                      27,587               28,756               27,305
Flow's worst setup / hold, SS          +0.009 / +0.020 ns   +0.019 / +0.027 ns   +0.036 / +0.019 ns
Flow's worst hold, FF                  +0.010 ns            +0.010 ns            +0.010 ns
=====================================  ===================  ===================  ===================

The clock figures are ``make clock-latency`` (``clock-latency-1``, and on the
two new layouts ``clock-latency-2`` and ``clock-latency-3``); the cell counts
and slacks are the flow's ``final.rpt``. The balance holds at SS, where the
step measures it. At FF the top's registers are 10.9 ps ahead of the slices'
registers (0.3 ps in ``layout-cluster-15``): the delay stages and the stock
tree below them scale from SS to FF by 1.64, the trunk and the slice's own tree
by 1.55. A trial that chose the trim cell by the larger of the SS and FF errors
picked the same cell, and the layout came out the same; it was not kept.

Flat timing on ``layout-cluster-17`` (``flat-timing-9``, ``make flat-timing``,
beside the slice's whole sign-off run):

==========================  ===============  ===============
Figure                      SS               FF
==========================  ===============  ===============
Setup, between registers    +0.036 ns        +0.436 ns
Setup, port paths           +0.045 ns        +0.249 ns
Hold, between registers     +0.018 ns        +0.005 ns
Hold, port paths            +0.032 ns        +0.007 ns
Ends compared               1,126            1,481
View more optimistic, most  5.1 ps           7.2 ps
View more pessimistic, most 3.2 ps           8.0 ps
==========================  ===============  ===============

Against ``flat-timing-7`` (``layout-cluster-15``) the top's view is no longer
up to 25.7 ps more pessimistic than flat timing at SS, since the slice's views
no longer are; at FF it is up to 7.2 ps more optimistic (2.4 ps before), within
the comparison's 8 ps, which follows from the 10.9 ps between the two groups of
registers at FF above.

Not done
--------

- The FF balance is not closed below 10.9 ps; the delay stages would need a
  cell whose delay scales from SS to FF as the trunk's does.
- The joint switching of a gate's inputs is a real effect that neither the
  views nor the sign-off's timer now count; the views match the sign-off.
