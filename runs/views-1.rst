The slice's timing views against its own timing
===============================================

Run ``views-1`` compares the slice's timing views with the routed slice's own
timing in OpenSTA (``make model-check``, ``scripts/model_check.tcl``) on
``layout-slice-10``, whose GDS and netlist are those of the release runs
(slice netlist digest ``0cabae5e83b23680``). For every input the view's setup
and hold times against ``clk``, and for every output its clock-to-output delay,
are read from the view's tables at the port's own load and a sharp input edge,
and compared with the same figures timed through the routed netlist and its
SPEF under ``constraints/hiz_slice.views.sdc``. The tolerance is 2 ps, about
the interpolation error of the tables.

Finding
-------

The clock-to-output arcs agree within 0.9 ps at every corner, and 607 of the
616 input checks within 0.2 ps. Nine differ, all on the pessimistic side:

.. code-block:: text

   model check at slow: ... setup +26.28 ps (quad_data[25] rise), 616 compared, 9 over 2 ps;
     hold +8.61 ps (quad_valid fall), 616 compared, 2 over 2 ps; clock_to_max +0.90 ps ...
   setup differs by more than 2 ps at quad_data[13] rise, quad_data[14] rise, quad_data[15] rise,
     quad_data[16] rise, quad_data[25] rise, quad_data[26] rise, quad_data[27] rise, quad_valid rise,
     quad_valid fall
   hold differs by more than 2 ps at quad_valid rise, quad_valid fall

==========  ================  =================
Corner      Setup, worst      Hold, worst
==========  ================  =================
SS          +26.28 ps         +8.61 ps
TT          +16.97 ps         +5.60 ps
FF          +12.34 ps         +4.00 ps
==========  ================  =================

Cause. The views are written by the layout tool's own timer, which reads two
state-dependent arcs of the kit's complex gates differently from OpenSTA. On
the slowest path from ``quad_data[25]`` an ``AO332x1_ASAP7_75t_R`` takes
86.3 ps from A2 to Y in OpenSTA and about 105 ps in the layout tool, whose path
gives exactly the view's setup time. On the ``quad_valid`` hold path an
``AO33x2_ASAP7_75t_R`` takes 40.1 ps from B2 to Y in OpenSTA and 32.9 ps in the
layout tool. The same eight inputs explain the top's own view reading setup
into the slices up to 25.7 ps (SS) and 12.3 ps (FF) worse than flat timing
(``flat-timing-4``): the worst figures agree with those above within 0.6 ps,
and that item is therefore traced.

Correction (``views-2``): the cause given above is wrong. The input slews
are equal in both timers, and the layout tool's timer, by default, times the
inputs of a gate that one signal drives as switching together, which adds
about 18 ps on that A2 arc; OpenSTA times them one by one. With the layout tool
set to time them one by one the views agree within 0.9 ps (``runs/views-2.rst``,
the fourth attempt).

Attempts to write views that agree
----------------------------------

1. The views as the flow writes them (one corner a session, constraints
   without port drivers). Pessimistic on the nine checks above, which costs
   the top margin on those inputs only, and never optimistic.
2. The same abstract stage run in OpenROAD, whose timer is the sign-off's. It
   stopped at once: the routed database is of a newer schema (0.139) than
   OpenROAD reads (0.129).
3. OpenSTA's own ``write_timing_model`` (version 3.1.0) from the routed
   netlist and SPEF with the same constraints. Its views differed on all 616
   input checks (setup up to 31.0 ps optimistic at SS, 16.4 ps at FF) and on
   every minimum clock-to-output arc (up to 26.4 ps), because it applies the
   constraints' derates otherwise, and it writes the cell area without its
   closing semicolon. It is worse than the first, and optimistic.

The views of the first attempt stay in the flow and the hand-off, since their
only error is pessimism. The check stays at 2 ps and fails, and the miss is
listed. Writing the views with the sign-off's timer would also change the
top's layout and require both whole sign-off runs again.

Input buffers of the seven data inputs
--------------------------------------

A later reading of the routed slice (OpenSTA 3.1.0, SS, the views'
constraints, on the layouts of ``make-signoff-3``) shows what the seven
``quad_data`` inputs among the nine checks share. Each enters through a hold
buffer ``HB1xp67_ASAP7_75t_R`` that drives ten loads, with output slews of 166
to 196 ps, the slowest of the inputs read; on the worst path
``input2311`` (``quad_data[25]``) gives 196 ps at the ``AO332x1`` whose A2 arc
the two timers read differently:

.. code-block:: text

   quad_data[13]  input2298  HB1xp67_ASAP7_75t_R  fanout 10  slew 174.7 ps
   quad_data[14]  input2299  HB1xp67_ASAP7_75t_R  fanout 10  slew 166.4 ps
   quad_data[15]  input2300  HB1xp67_ASAP7_75t_R  fanout 10  slew 167.4 ps
   quad_data[16]  input2301  HB1xp67_ASAP7_75t_R  fanout 10  slew 177.5 ps
   quad_data[25]  input2311  HB1xp67_ASAP7_75t_R  fanout 10  slew 196.5 ps
   quad_data[26]  input2312  HB1xp67_ASAP7_75t_R  fanout 10  slew 185.9 ps
   quad_data[27]  input2313  HB1xp67_ASAP7_75t_R  fanout 10  slew 187.1 ps
   quad_valid     input2394  BUFx3_ASAP7_75t_R    fanout  9  slew  42.1 ps
   quad_data[0]   input2282  HB2xp67_ASAP7_75t_R  fanout  8  slew 138.1 ps  (agrees)
   quad_data[40]  input2328  HB1xp67_ASAP7_75t_R  fanout  8  slew 157.1 ps  (agrees)

The input buffers of these inputs are the kit's hold buffers; which flow step
chose them (port buffering or hold repair) was not traced. The slews lie within the kit's limit, and the sign-off's electrical check passes,
but they are where the two timers part on the complex gates' arcs. A fourth
attempt, not made, is in the layout rather than in the views: a strong input
buffer on each data input, with the hold delay after it, which would change
both levels' layouts and every sign-off figure. ``quad_valid``, which enters
through a ``BUFx3`` at 42 ps, differs on the ``AO33x2`` hold arc for another
reason, which is not traced.
