Top after the fill queue: gates, coupled round and gate size
============================================================

Release 1.3's fill queue moved four of the top's figures past release 1.2's:
24,189 placed cells against the target of 24,000, 33.83 mW of standard-cell
power at full load (1.2: 33.62), 1,302 slew repair cells (1.2: 1,180) and a
coupled reading of -0.251 / -0.033 / -0.033 ns (1.2: -0.197 / -0.024 /
-0.029). This record gives the causes, the changes and the runs. The slice's
layout did not change (GDS ``66ae6bc3`` in every run below, as in release
1.3).

Causes
------

Synthesis put the queue's 464 entry flops behind 60 inferred gates of eight
bits on the ungated clock, each enabled by the kept-fill decision (port valid,
ready, reset and the compare of reads without a fill). The 60 gates were sinks
of the ungated tree at every edge, so the L2 unit read 0.29 mW at full load,
where no fill arrives; the top's power breakdown put 0.27 mW of it in clock
buffers and delay stages of that tree. The gates' enables, on long nets to 15
gates an entry, were the 60 worst ends of the top's coupled reading
(``crosstalk-4``):

.. code-block:: text

   clockgate$_743/ENA                               u_l2                67.4    -250.9   318.3
   clockgate$_733/ENA                               u_l2                85.4    -233.2   318.7

The hold misses of that reading were short input paths (``cpl_in_data``,
``request_addr``, the queue's own data inputs). The cell count grew by the
queue itself: 348 flops, about 240 cells of read multiplexer that synthesis
merged into the backing store, about 60 more gates and the slew repair of the
multiplexer's four 116-bit selects.

Changes
-------

- RTL (``435d3ba``): each entry has an instantiated gate on the ungated clock,
  enabled by ``l2_fill_valid`` while the write pointer is on the entry and the
  queue is not full. Only a kept fill moves the pointer, so the entry written
  holds no kept fill. The 15 bench runs pass unchanged; the white-box gate
  check judges the four gates.
- ECO stage (``773c0ba``): one round on the extracted wires with the coupled
  reading repairs setup ends under -50 ps and hold ends under -20 ps, then
  routes and extracts; the leakage swaps of the final stage read slack with
  coupling. A hold margin under 0 is taken as 0 by the repair (floors of -10
  and -15 ps both added about 630 buffers), so the floors stand in the clock
  uncertainty of that round.
- Synthesis of the top (``07c0241``): up to 32 register bits share a gate, 215
  gates in place of 731.

The power bench on the routed netlists is now built by the simulator's own
build command (``d7d1669``): Verilator 5.046 stopped with an internal error on
the netlist with the entry gates. The two differ on the same layouts by 0.05
mW, so every power figure below was measured again with the new build.

Trials
------

Each row is a layout of the top from its synthesis, with the slice of release
1.3. ``make crosstalk`` gives the coupled reading, ``make repair-census`` the
repair cells.

=====================  ========================================  =======  =====  ======  ========================
Run                    Change                                    Cells    Hold   Slew    Coupled (ps)
=====================  ========================================  =======  =====  ======  ========================
``queue-gates-1``      entry gates only                          24,024   467    1,454   -357 / -38 / -34
``queue-gates-2``      coupled round, hold floor -10 (margin)    24,657   1,100  -       -234 / -1 / -20
``queue-gates-3``      coupled swaps, hold floor -15 (margin)    24,659   1,102  -       -
``queue-gates-4``      floors in the uncertainty, hold -15       24,182   625    1,454   -80 / -15 / -15
``queue-gates-5``      hold floor -20                            24,098   541    -       -
``queue-gates-6``      32 bits a gate                            23,967   733    1,478   -66 / -19 / -21
``queue-gates-7``      and placement density 0.7 (not kept)      23,700   448    1,502   -81 / -19 / -20
=====================  ========================================  =======  =====  ======  ========================

In ``queue-gates-2`` the leakage swaps after the ECO took the paths into the
slices' fills from -86 ps (the ECO's coupled reading on its own database) to
-234 ps; ``queue-gates-3`` reads slack with coupling for the swaps. One more
layout, with the swaps changed in the slice too, changed the slice and was
thrown away. ``queue-gates-7`` had fewer cells and 33.233 mW, but the
placement density was set for the backing store's timing
(``runs/place-cluster-3.rst``) and was not changed for this.

Results
-------

Release 1.2 and 1.3 were measured again on their rebuilt layouts (``rel12``
and ``rel13`` builds, byte for byte) with the same runs: ``crosstalk-5``
reproduced release 1.2's coupled reading exactly, ``repair-census-4`` and
``-5`` its and release 1.3's counts, and ``power-ratios-12`` and ``-13`` the
power with the new bench build. The last column is the layout of ``07c0241``
(top GDS ``e2ea7662``, the same as ``queue-gates-6``): ``crosstalk-6``,
``repair-census-6``, ``clock-latency-9``, ``power-ratios-14``,
``power-breakdown-4`` and the whole sign-off ``record-cluster-7``.

==========================================  ========  ====================  ====================  ====================
Figure                                      Target    Release 1.2           Release 1.3           ``07c0241``
==========================================  ========  ====================  ====================  ====================
Placed standard cells, top                  24,000    23,588                24,189                23,967
Synthesized cells, top                                18,826                19,447                18,961
Hold / clock buffers, top                             433 / 165             275 / 177             733 / 299
Slew / timing repair cells, top             1,000     1,180 / 1,435         1,302 / 1,414         1,478 / 940
Standard-cell power, full load (mW)         32.70     33.672 (33.62)        33.883 (33.83)        33.374
Top's standard-cell power (mW)                        8.107                 8.335                 7.812
Coupled reading, SS setup / SS / FF hold    0         -197.4/-24.4/-29.4    -250.9/-33.1/-32.6    -65.6/-19.3/-21.2
``clk`` less slices, SS / TT / FF (ps)                -2.0 / -1.8 / -0.1    -3.0 / -5.9 / -6.7    -1.9 / -5.3 / -6.6
``axi_clk`` less slices (ps)                          -4.1 / +1.1 / +5.5    -13.9 / -7.5 / -2.0   -11.0 / -6.4 / -1.3
==========================================  ========  ====================  ====================  ====================

Power in brackets is the Verilator build of the bench, which the earlier
records give. By the breakdown (``power-breakdown-4``), the L2 unit now reads
0.134 mW (release 1.3: 0.290) and the top's clock network 2.81 mW in 519 cells
(3.37 mW in 932), against 3.11 mW of registers (3.08). The slice's coupled reading is unchanged (-121.5 / -31.8 /
-35.2 ps).

Slew repair
-----------

The slew repair cells are not back to release 1.2's 1,180 and lie above
release 1.3's 1,302. The increase is spread over every unit. The repair
census counts slew repair (``load_slew``) and timing repair (``rebuffer``)
buffers apart, and timing repair replaces slew buffers on the nets it
rebuffers; together they are 2,418 against 2,615 (1.2) and 2,716 (1.3).
Removing all placement slew buffers after the clock tree and repairing again
put back 1,140 of 1,245, and worsened setup. The placement estimate reads
long nets' slew lower than the extracted wires (median 0.78 of it on nets of
60 to 150 um), so the repair is not driven by a pessimistic estimate. No
change that lowers the count was found.

Sign-off
--------

``record-cluster-7`` (``signoff run signoff/hiz_cluster.toml --record``, 10
cores, 19 minutes, at ``07c0241``) passed every check of the top but
``levels``, which failed because the slice's last sign-off predates the RTL
change (the slice's bench runs the whole cluster). It wrote the top's rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 28 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  power        4 of 4 items passed, 584 s
   PASS  ir           2 of 2 items passed, 720 s
   PASS  drc          3 of 3 items passed, 1058 s
   PASS  mutants      2 of 2 items passed, 1137 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail hiz_slice: build/signoff/slice-full-6/report.json says PASS, but changed since: rtl/hiz_cluster.sv, rtl/hiz_top_l2.sv

Setup +0.073 ns and hold +0.002 ns; 18,903 logic cells (at most 21,000); IR
drop 1.294% ``VDD`` and 1.248% ``VSS``. Mutants 29 of 30 and 16 of 20
(control, one more proved equivalent), survivors 15, 90, 95, 99 and 102. The
RTL change redrew the mutants: 95 (``u_slice0.u_pending.same_entry`` stuck at
0, a completion for the entry in S3 in the same clock) is new in this draw and
was not analysed; the others are release 1.3's.

Not checked
-----------

The entry gate's "not full" term: a probe over the 15 runs and three seeds
never held more than three fills, and with one miss a slice at a time and a
write before each read, a fourth held fill is believed unreachable through the
ports (reasoning, not proved). A mutant without the term passes every run. In
a scratch copy that held the backing store's fill input low, the gate check
and the scoreboard caught it.
