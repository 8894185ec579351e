Area and power recovery at the top, and the clock balance at FF
===============================================================

The top of ``make-signoff-4`` placed 27,305 standard cells on 18,880
synthesized, 6,912 of them repair cells (``runs/repair-census-1.rst``). This
record gives each cause, the fix and the trial layouts that decided it. The
trials ran in working trees of ``8745f10`` with the changes named, with
``make layout-slice layout-cluster`` and eight threads; figures are from the
flow's final reports (``final.rpt``) and the routed netlists. The fixes landed
in ``6fe685f``, ``d6025ea`` and ``25c264a``, whose layouts are those of the
trial *H* byte for byte (slice GDS ``b9259c32``, top GDS ``db4782a1``).

Causes and fixes
----------------

*The router's edge sharpening.* Three quarters of the top's slew repair cells
(3,590 of 4,194) were the layout tool's repair of nets among hardened blocks,
which it buffers until their edges are sharp enough against switching
neighbours. No limit asks for that margin, and the sign-off's slew,
capacitance and fanout checks go by the library's limits. The repair is
turned off by the hook ``repair_settings`` (``tools/README.rst``). The slew
repair cells fell from 4,194 to 262 (trial *A*), but the timing repair cells
rose from 2,090 to 3,155, since the long nets then needed repeaters for
their delay.

*Buffering during placement.* The timing-driven placement repairs timing on
its own twice while its cells are still being spread (at overflows of 0.3
and 0.18), and it keeps those buffers: 3,044 of the top's and 1,652 of the
slice's timing repair cells were already in the placed netlists. Placement
now only weights nets by timing (``global_placement
-keep_resize_below_overflow 0``), and slew and timing repair wait for the
final placement. The same cause holds in the slice, where it was fixed too.

*The slice's outputs sized for 10 fF.* The slice's constraints give its
outputs 10 fF, so its repair sized the 221 output buffers down to
``BUFx2_ASAP7_75t_R``. At the top the same pins drive wires of 100 to 400 um
to the output registers, the backing store and back into the slices, and the
top repeated them: on trial *E*, 1,100 of the top's 2,790 repair cells sat on
nets that a slice drives. The slice's output buffers are now
``BUFx12f_ASAP7_75t_SL`` and kept by ``set_dont_touch``, which sizes the
driver rather than adding buffers. The slice's constraints are unchanged.

*Upper layers for long nets* were tried and not kept. Nets of 100 um or more
with at most four sinks (852 nets) were given M6 and M7 before the repair
(trial *C*): the repair put in no timing repair cells at the clock-tree stage,
but detailed routing did not converge (21,984 violations after ten
iterations, 8,058 of them on M6 around the memories' centre channel) and the
run was stopped. With M4 to M7 (trial *D*) routing converged, but the top held
24,572 cells before hold repair, no fewer than without the layer rule.

*The clock balance at FF.* The delay stages of the top's ``clk`` and
``axi_clk`` registers were added until the SS latency met the slices'
registers. A lightly loaded ``BUFx4`` keeps 0.65 of its SS delay at FF, the
trunk with its wires 0.71, so at FF the top's registers came 10.9 ps early
(``clock-latency-4``). The stages are now ``BUFx24`` (0.68), a stage is added
while both SS and FF are early by more than 5 ps, and the last stage takes
the cell that leaves the smallest error at the worse corner. The clock stage
works on placement estimates, which missed the routed latencies by 5 to
13 ps in the trials, so the ECO stage measures both corners again on the
extracted wires and adds or trims the last stage (``eco_balance.rpt``). On
the final layout it changed the last ``clk`` stage not at all (-2.8 and
-0.4 ps at SS and FF) and added one ``axi_clk`` stage (from -9.9 and -12.3 ps
to +4.6 and -2.8 ps).

Trials
------

======  ============================================  ======  =========  ========  =====  ==========
Trial   Top flow (and slice, where it changed)        Cells   Slew rep.  Timing    Hold   SS setup
                                                                         rep.             (flow)
======  ============================================  ======  =========  ========  =====  ==========
before  ``make-signoff-4``                            27,305  4,194      2,090     322    +0.036
A       edge sharpening off                           24,474  262        3,155     471    +0.068
B       A, clock balanced at SS and FF                24,415  193        3,185     448    +0.078
C       B, long nets on M6 and M7; route stopped      -
D       B, long nets on M4 to M7; before hold         24,572
E       B, no buffers kept from placement             23,961  1,292      1,498     568    +0.074
F       E in the slice too, ECO re-balance            24,197  1,187      1,522     460    +0.011
F2      F, placement keeps its late pass (0.18)       24,727                       479    +0.051
F3      F, setup margins of 30 ps                     24,846                       479    +0.068
H       F, slice outputs ``BUFx12f``                  23,199  1,275      1,115     278    +0.061
======  ============================================  ======  =========  ========  =====  ==========

The slice placed 24,487 cells before, 24,104 in *F* and 23,984 in *H* (524
slew and 226 timing repair cells, 165 hold buffers; flow SS setup +0.032 ns
against +0.035 ns). Trial *F*'s top missed its setup margin at an input path
(``quad_in_valid[0]`` to ``u_crossbar.quad_in_ready``) by the layout's
variation, not by the change; *F2* and *F3* show that keeping placement's late
buffers or raising the setup margins costs 500 to 650 cells.

Slew repair in the final top
----------------------------

``repair-census-2`` (``make repair-census`` on the final layouts) classes the
top's 1,275 slew repair cells and 1,115 timing repair cells:

.. code-block:: text

   class                         trees load_slew rebuffer  other  len_med  len_max  unbuf_med  unbuf_max
   over the limit                  436       757       48      0      189    11362        456     130444
   within the margin               132       145        8      0      136      392        301        320
   sharper edge into a block       286        88      432      0      132      402        136        287
   sharper edge over a block       382       192      434      0      171      422        138        288
   sharper edge elsewhere          205        93      193      0       98      258        174        288

757 slew repair cells serve nets whose sinks would see more than the kit's
320 ps without them: the scan enable and reset trees (222), the backing
store's wide selects (240) and the long nets from the slices. 145 serve the
route stage's 10% margin. The other 373 sit on trees whose estimated
unbuffered slew lies under 288 ps; their nets broke the capacitance limit
(78 at placement) or came within the layout tool's own allowance for routing
(393 nets at placement), which placement estimates cannot settle. The target
of at most 1,000 slew repair cells is missed by 275. Before these changes the
slew repair on long nets was done by the placement's own timing buffers,
which the census counts as timing repair; the two kinds together fell from
6,284 to 2,390.

Before and after
----------------

Sign-off figures of ``make-signoff-4`` against release 1.1 (``record-slice-1``,
``record-cluster-1``, equal in ``make-signoff-5``), and the standard-cell power
of the cluster at full load at TT (``power-ratios-5``, ``power-ratios-6``):

==================================  ========================  ========================
Figure                              ``make-signoff-4``        Release 1.1
==================================  ========================  ========================
Top placed standard cells           27,305                    23,199
Slice placed cells                  24,487                    23,984
Cluster placed cells                125,253                   119,135
Top setup SS / TT / FF (ns)         +0.042 / +0.185 / +0.252  +0.071 / +0.190 / +0.255
Top hold SS / TT / FF (ns)          +0.018 / +0.013 / +0.006  +0.004 / +0.002 / +0.001
Slice setup SS / TT / FF (ns)       +0.042 / +0.233 / +0.336  +0.052 / +0.238 / +0.337
Slice hold SS / TT / FF (ns)        +0.018 / +0.013 / +0.004  +0.019 / +0.012 / +0.004
Cluster cell power, full load (mW)  32.698                    33.949
Top's share (mW)                    8.075                     8.091
Each slice (mW)                     6.13 to 6.17              6.44 to 6.48
SLVT share, slice / top             3.5% / 5.4%               7.2% / 6.5%
==================================  ========================  ========================

Two targets are missed. The top's hold at SS and TT fell by 13.6 and 10.7 ps,
more than the 10 ps allowed; the worst ends are the completion inputs
(``cpl_data`` to ``u_input.cpl_in_data``) at every corner, which the flow
repairs at FF alone, to 10 ps in its own reading, 7.6 ps better than the
sign-off's. The cluster's power rose by 1.25 mW, all in the slices: their
output buffers are now ``BUFx12f`` and they hold twice the SLVT cells, whose
leakage at full load rose from 0.025 to 0.054 mW a slice. The top's repair
cells fell by 3,900 while its power stayed within 0.02 mW; the cause was not
traced beyond the figures by level.

Not done: the delivery logic and the output registers were not placed
against the slice pins that they serve by a region or fence; the census still
shows 174 repair cells on the nets from ``u_slice0`` to ``u_outputs`` and 186
on the nets from ``u_slice3`` back into it.
