Top repairs: L2 fill port, owed completions, credit filter
==========================================================

Three faults of the top's RTL were found at the cluster's ports. The slice's
RTL was not involved. This record gives each cause and mend, the bench runs
that show them, and the layout and sign-off that followed.

Causes and mends
----------------

*L2 fill port.* ``hiz_top_l2`` kept a taken fill in a single register until
the backing store took it, and drove ``l2_fill_ready`` low for as long as the
fill waited. The backing store takes a fill only when its sequencer is idle,
so the fill channel waited on the sequencer and, through it, on
``l2_req_ready``. An L2 that holds ``l2_req_ready`` low while one of its fills
is offered, as the interface allows, then hung the cluster, and with
``l2_req_ready`` always high ``l2_fill_ready`` was low for two clocks after
fills taken while a request was in the sequencer. Mend (``9ed11e4``): a queue
of four fills on the ungated clock, one for each read that may be outstanding.
A fill is kept while a read taken by L2 has no fill yet, and is otherwise
dropped and counted at once, so ``l2_fill_ready`` is low only in a core reset.

*Owed completions.* ``hiz_top_cpl_router`` lowered a slice's count of owed
completions for every completion routed to it, including one that the slice
then dropped as having no entry. A stray completion therefore cancelled an
owed one; ``STATUS.idle`` was set and a flush walked while a completion was
still held. Mend: each completion that the slice reports dropped (the captured
``status_error`` pulse, which ``ERR_CPL`` counts) is added back. The count is
modulo 1024 and is exactly 0 only when nothing is owed; between a stray's
routing and its report (clocks t + 1 to t + 4 after routing) the owed count
can read one low, and in those clocks the delivery register and the slice
gate's 4-clock hold keep the cluster's quiet condition false.

*Credit filter.* The filter compared ``credit_in``, one clock after the port,
with a counter that by then had counted the departures of that port clock and
the next. An excess credit in the clock of a departure or the clock before was
forwarded, and the quad's own credit was dropped later. Mend: the departures
held in ``amb_valid`` and a copy of it one clock later are added back before
the comparison with 16.

Bench runs
----------

Three runs were added (``l2_fill``, ``stray_cpl``, ``credit_edge``; merge
``a8b9692``), with a port check in every run that ``l2_fill_ready`` is low only
from edge R to edge H + 1 of a core reset (``73464d6``). The sign-off's bench
takes at most 12 runs, so there the new runs follow ``mixed``, ``flush`` and
``core_reset`` in the same simulation (``+then=``). On the RTL before the mends
(``be6858b``) each new run fails:

.. code-block:: text

   l2_fill (20 of 20 seeds hang)
   ERROR 1: cycle 494: l2_fill_ready low 2 clocks after a fill was taken
   BENCH FAIL: no result for 3000 clocks with 11 quads in flight in l2_fill (l2_req 1/0, l2_fill 1/0)
   stray_cpl (12 errors, the same on each slice)
   ERROR 1: cycle 866: slice 0: STATUS 0c shows idle with the completion of tile 04000 owed
   ERROR 2: cycle 2890: the flush sent 1 L2 requests with the completion of tile 04000 held
   credit_edge (16 errors; X-1 and X fail on every lane, X-4 to X-2 and X+1 pass)
   ERROR 1: lane 0, credit in X-1: ERR_CREDIT rose by 0 and ERROR reads 0 at once, expected 1 and 4

With the port check in place, ``mixed``, ``reset_start``, ``ambiguous``,
``decision``, ``core_reset`` and ``flush`` also fail on the old RTL. On the
mended RTL all fifteen runs pass (``make bench``, 2.2 s of simulation); each
new run passed 20 seeds. Not aimed at by any run: the clocks between a stray's
routing and its report, which are covered by the reasoning above only; the
``STATUS.idle`` check after strays with nothing owed was never seen to fail.
Two checks of ``credit_edge`` (all 16 credits held, the departure clock) never
fail on the old RTL and were seen to fail only on scratch copies with a fault
put in by hand.

Scan chains
-----------

The queue adds 348 flip-flops, and the top's 10 own chains held 693 and 694
flops against a slice chain of 686, which the scan trace of ``make
scan-shift`` failed. The top now has 11 own chains (``TOP_CHAINS``,
``6bc3604``), so ``scan_in`` and ``scan_out`` are 43 bits wide; the chains
hold 631 flops.

Clock balance in the ECO stage
------------------------------

The first layout of the mended top failed the flat-timing check's comparison
of views: the top's own view read the outputs 11.7 ps (SS) and 8.7 ps (FF)
more optimistic than flat timing, against 8 ps. Every such end was a
``scan_out`` port behind a slice; the arrival agreed within 1 ps and the
difference was the output budget's reference register, which the constraints
take at the mean clock arrival and which includes the slices' registers only
in flat timing. The top's registers were 12.9 ps behind the slices' at SS.

The ECO stage had read them 8.8 ps ahead and added a delay stage, whose own
nets carry no extracted wires when it is chosen: it read +7.2 ps then and
+10.3 ps once routed, and the layout ended at +12.9 ps. Now each clock's new
stages are routed and extracted at once, taken out again if they leave a
larger error, and the last stage left takes the cell that balances best
(``61cdd17``):

.. code-block:: text

   clkdelay_clk: 1 stages added, last stage BUFx12f_ASAP7_75t_SL, off by +7.2 and +1.3 ps at slow and fast (-8.8 and -8.2 ps before)
   clkdelay_clk, routed: off by +10.3 and +4.2 ps with the new stages, -8.8 and -8.2 ps before them, so they are taken out
   clkdelay_clk: 0 stages added, last stage BUFx8_ASAP7_75t_SL, off by -3.1 and -6.8 ps at slow and fast (-8.6 and -8.0 ps before)
   clkdelay_axi_clk, routed: off by -9.3 and +2.9 ps with the new stages, -30.1 and -11.3 ps before them

=================================  ==================  ==================
Figure                             first layout        layout of 61cdd17
=================================  ==================  ==================
``clk`` less slices, SS/TT/FF      +13.3/+8.6/+7.3     -3.0/-5.9/-6.7
``axi_clk`` less slices            -0.2/+2.9/+6.6      -13.9/-7.5/-2.0
View against flat, optimistic      11.7 / 8.7 ps       3.8 / 5.6 ps
Top placed cells                   24,393              24,189
Top hold buffers                   476                 275
=================================  ==================  ==================

``axi_clk``'s registers stay 13.9 ps ahead of the slices' at SS: the stage
balances SS and FF together, and one more stage would put FF late.

Layout and sign-off
-------------------

Both levels were laid out again from the working tree of ``61cdd17``. The
slice came out byte for byte as in release 1.2 (slice GDS ``66ae6bc3``); the
top's GDS is ``b2689237`` (netlist ``8ed0c892``). ``record-cluster-6`` is
``signoff run signoff/hiz_cluster.toml --record`` on them with 10 cores,
SIGNOFF PASS (29 checks, ``levels`` among them) in 17 minutes, and wrote the
top's rows of ``runs/signoff.csv``; the slice's rows did not change.
``signoff-slice-full-6`` (at ``a8b9692``, before the port check was tightened) gave SIGNOFF PASS for the slice with the new bench
(29 checks, 25 minutes, its own ``--out``). Two earlier whole top runs,
``record-cluster-4`` and ``-5``, passed on the first layout of the mended top
(before the clock balance change) and were superseded.

=====================================  ==================  ==================
Figure (sign-off)                      release 1.2         record-cluster-6
=====================================  ==================  ==================
Synthesized cells, top                 18,826              19,447
Size check, logic cells (bar 21,000)   (bar 42,000)        19,389
Top placed cells                       23,588              24,189
Top setup, SS / TT / FF (ns)           +0.069/+0.204/+0.265  +0.069/+0.189/+0.250
Top hold, SS / TT / FF (ns)            +0.022/+0.011/+0.003  +0.014/+0.012/+0.003
Top IR drop, VDD / VSS                 1.296 / 1.248%      1.294 / 1.248%
Mutants, all / control                 29/30, 17/20        29/30, 17/20
=====================================  ==================  ==================

The top's survivors are those of release 1.2 (``runs/mutants-2.rst``), with
the completion valid's reset constant now drawn as number 15 (14 before);
the slice's are unchanged.

The locked limits now hold the planned cell counts of the requirements,
25,000 for the slice and 14,000 for the top, so the size check's bars are
37,500 and 21,000 logic cells. Both levels pass: the slice's synthesized
netlist holds 22,054 cells, the top's 19,389 logic cells (19,447 in all).

The top places 24,189 cells against the target of 24,000. The queue adds 620
cells to the top's synthesis (18,826 to 19,447), and that much function is
not taken out again to reach a size.
