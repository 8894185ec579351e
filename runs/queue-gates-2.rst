Top after the fill queue: slew buffers and the flat-timing view
================================================================

Release 1.4 (``runs/queue-gates-1.rst``) brought the top's placed cells, its
power and its coupled reading back, but left two items open: 1,478 slew repair
cells at the top (release 1.2: 1,180, release 1.3: 1,302, target 1,000), and
the own flat-timing check, whose comparison of the top's own view with flat
timing read 8.01 ps at FF against its 8 ps. This record gives the causes
found, the trials and the change that was kept (``b5b61b7``, with the hooks
of ``bc4d9b6``). Every layout below uses release 1.4's slice (GDS
``66ae6bc3``), which none of them changed.

Where the slew repair cells came from
-------------------------------------

The repair census names a cell by the repair that put it in: ``load_slew``
for slew and load repair, ``rebuffer`` for timing repair. Counting the
``load_slew`` cells in each checkpoint of the top's layout (a scratch count
on the databases of release 1.2 and 1.4, by instance name) gives:

========================================  ===========  ===========
``load_slew`` cells                       Release 1.2  Release 1.4
========================================  ===========  ===========
after placement's slew repair             1,510        1,467
taken out by the tree's setup repair      437          351
put in by the tree stage's slew repair    14           14
put in on the global routes               93           348
final                                     1,180        1,478
========================================  ===========  ===========

The tree stage's setup repair found 342 failing ends where release 1.2 had
461, so it rebuffered fewer nets and took fewer slew buffers out; on the global
routes, slew repair put in 175 buffers (93) and the setup repair that follows
it 173 (none), after its own hold step and with no end failing. Of the
slew buffers left after the tree's setup repair, about 700 are the last
buffer of their tree and follow a driver that is no repair cell; in release
1.4's census half of all repair trees start at a weak driver that synthesis
left (``INVx1``, which gives ``Q`` from the ``QN`` of ``SDFHx1``, or
``SDFHx1`` itself). A scratch
probe on release 1.4's tree checkpoint took each such buffer out in turn and
made its driver larger (same kind and threshold voltage) until the sinks read
225 ps or less on placement estimates with the driver's setup slack kept:
174 of the 262 buffers that were a driver's only load, and 585 of 699 with
split nets too, went.

Trials
------

Each row is a layout of the top from its synthesis, with release 1.4's
slice; the first four on branches of their own from ``63e2b4c``, the others
in the working tree of the commit named. Cells are placed standard cells;
"View" is the own flat-timing check's view comparison at SS / FF where it ran.

=====================  ==============================================  ======  =====  ======  ======  ===============
Run                    Change                                          Cells   Hold   Slew    Timing  View (ps)
=====================  ==============================================  ======  =====  ======  ======  ===============
``queue-gates-8``      global-route setup repair on failing paths      23,851  595    1,498   940     -
                       only (``-few_cells``)
``queue-gates-9``      clock-balance tolerance 2 ps (5)                23,538  291    1,276   1,155   10.0 / 3.1
``queue-gates-10``     global-route setup repair without buffering     24,124  792    1,278   1,236   -
``queue-gates-11``     slew buffers to larger drivers (``b5b61b7``)    23,184  490    938     940     6.3 / 5.5
``queue-gates-12``     the same, registers kept at their size          23,991  755    1,205   1,216   -
``queue-gates-13``     the same, larger registers within the tree's    23,184  490    938     940     -
                       slowest clock edge
``queue-gates-14``     larger registers, and their clock leaves'       23,479  546    1,176   939     -
                       drivers larger (``7c3062e``)
``queue-gates-15``     and ECO: clock leaves over 70 ps at SS          23,479  546    1,176   939     -
                       (``360558a``)
``queue-gates-16``     ceiling 63 ps, ahead of the repair rounds       23,477  544    1,176   939     see Results
                       (``8c5a126``, kept)
=====================  ==============================================  ======  =====  ======  ======  ===============

``queue-gates-8`` and ``-10`` gave the setup repair on the global routes
options meant to keep it from adding buffers; the layout tool added 193 and
319 all the same (in ``-10`` as timing repair cells, which only moved 200 cells
from one name to the other), so neither was kept. ``queue-gates-9`` let the
ECO stage add a delay stage to ``clk`` when both balanced corners are more
than 2 ps early; the stage, once routed, was 13 ps late and was taken out
again, every figure moved with the new routes, and the flat-timing check
failed at SS; it was not kept.

``queue-gates-11`` is the change below without its clock guards. Its
sign-off with ``--record`` (``record-cluster-8``, stopped after the clock
check) failed the clock check: six register clock pins of one leaf of
``u_backing`` read 67.9 ps at TT against the 60 ps limit, because fifteen of
the leaf's ``SDFHx1`` had become ``SDFHx2`` as drivers of removed buffers.
Keeping registers at their size (``-12``) took only 408 buffers out and left
1,205 slew repair cells; the tree's slowest clock edge before the step as a
ceiling for a larger register's leaf (``-13``) rejected none, the placement
estimate of that leaf being low. ``-14`` gives each clock leaf whose registers
grew the smallest larger driver that brings its edge back to what it was
before the step (8 leaves); its clock check (a sign-off run of clocks, slack
and electrical only) then failed on one pin elsewhere,
``u_gate_ctrl.hold[2][0]/CLK``, at 68.1 ps at TT, a register that repair after
the tree had made larger. ``-15`` repaired leaves over 70 ps at SS at the end
of the ECO stage; that pin's leaf took ``BUFx10`` and still read 60.8 ps at TT,
since a wire-led edge changes little from SS to TT. ``-16`` sets the ceiling
at 63 ps at SS and changes the leaves ahead of the ECO's repair rounds.

The counts show how far one layout's figures move with a small change
before routing: slew repair cells from 938 to 1,498 and hold buffers from 291
to 792 over these trials. On the global routes slew repair put back 392
buffers in ``-11`` and 416 in ``-14``, and the setup repair there, after a
hold step of its own, 0 and 215.

The change kept
---------------

After the tree stage's setup repair, each ``load_slew`` buffer that drives no
other repair cell is taken out, one at a time, when its sinks then read at
most 225 ps on placement estimates with the driver as it is or at a larger
size of its own kind and threshold voltage, and the driver keeps its setup
slack or the 25 ps margin; otherwise the change is taken back whole. 225 ps is
0.78 of the 288 ps that slew repair keeps to on global routes, 0.78 being the
median ratio of the placement estimate to the extracted wires on nets of 60
to 150 um (``runs/queue-gates-1.rst``, Slew repair). A clock leaf whose
registers grew then takes the smallest larger driver that keeps its edge as
it was. On the extracted wires, ahead of the ECO's repair rounds, a leaf whose
register clock pins read over 63 ps at SS takes the smallest larger driver
that brings it within. The top's flow sets both (``SLEW_BUFFER_SIZING_PS``,
``CLOCK_PIN_SLEW_PS``); the slice's does not, and its layout is unchanged.

In ``queue-gates-16``: 585 of 696 buffers out, 531 drivers larger, 8 clock
leaves at the tree stage; on the extracted wires ``clknet_leaf_15_clk`` from
``BUFx6f`` to ``BUFx16f`` (60.5 ps at SS), while the leaf under one
``ICGx8DC`` gate stays at 66.8 ps at SS, the gate having no larger size. It is
the layout of ``8c5a126`` in the working tree (top GDS ``9501d2ce``; slice
GDS ``66ae6bc3``).

Results
-------

==========================================  ========  ====================  ====================  ====================
Figure                                      Target    Release 1.2           Release 1.4           ``8c5a126``
==========================================  ========  ====================  ====================  ====================
Placed standard cells, top                  24,000    23,588                23,967                23,477
Hold / clock buffers, top                             433 / 165             733 / 299             544 / 299
Slew / timing repair cells, top             1,000     1,180 / 1,435         1,478 / 940           1,176 / 939
Standard-cell power, full load (mW)         32.70     33.672                33.374                33.309
Top's standard-cell power (mW)                        8.107                 7.812                 7.748
Coupled reading, SS setup / SS / FF hold    0         -197.4/-24.4/-29.4    -65.6/-19.3/-21.2     -87.5/-20.2/-19.8
``clk`` less slices, SS / TT / FF (ps)                -2.0 / -1.8 / -0.1    -1.9 / -5.3 / -6.6    +1.1 / -2.4 / -3.5
``axi_clk`` less slices (ps)                          -4.1 / +1.1 / +5.5    -11.0 / -6.4 / -1.3   -11.5 / -6.7 / -1.5
Own view comparison, SS / FF (ps)           8         -                     2.5 / 8.0             6.4 / 3.5
Sign-off setup, SS / TT / FF (ns)                     +0.069/+0.204/+0.265  +0.073/+0.194/+0.260  +0.087/+0.196/+0.249
Sign-off hold, SS / TT / FF (ns)                      +0.022/+0.011/+0.003  +0.016/+0.010/+0.002  +0.018/+0.012/+0.004
==========================================  ========  ====================  ====================  ====================

The last column's runs: ``repair-census-7``, ``power-ratios-16``,
``crosstalk-7``, ``clock-latency-10`` and ``flat-timing-16`` in the working
tree of ``8c5a126``, and ``record-cluster-9`` (``signoff run
signoff/hiz_cluster.toml --record``, 10 cores, 16 minutes: SIGNOFF PASS, 29
checks, ``levels`` among them, after ``slice-full-7``, the slice's whole
sign-off, SIGNOFF PASS, 29 checks). Power is that of the simulator's own
build of the bench, as in ``runs/queue-gates-1.rst``. The slew repair cells
are 4 under release 1.2's figure and 176 over the target of 1,000; the
margin is smaller than the spread of the trials above. Top mutants: 29 of 30
and 16 of 20, survivors 15, 90, 95, 99 and 102, as in release 1.4.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 82 s
   PASS  clocks       16 of 16 items passed, 408 s
   PASS  ir           2 of 2 items passed, 433 s
   PASS  drc          3 of 3 items passed, 865 s
   PASS  mutants      2 of 2 items passed, 957 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS hiz_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The flat-timing view comparison
-------------------------------

The own flat-timing check times the routed top with the slices' netlists and
parasitics, then the top's own view (slices by their timing views) on the same
ends. Both read the top's functional constraints, whose port budgets count
from the register nearest the mean clock arrival; that register is resolved
in each session, over 28,798 registers in the flat one and over the top's
6,858 in the view. A scratch probe printed the register each session takes and
its early and late clock arrival:

- Release 1.4 at FF: the flat session's register is 7.77 ps later (late
  arrival) than the view's, which is the 7.77 ps that the check read on every
  port path of the top. The mean arrival itself differs by 3.99 ps, since the
  slices' registers take the clock about 5 ps after the top's at FF.
- ``queue-gates-9`` at SS: the flat session took a slice register
  (``u_slice0/u_update.amb_data[108]``) whose early arrival is 9.97 ps before
  the view's register's, though its late arrival is 4.8 ps after it, so input
  paths read 9.97 ps less hold flat than in the view. The slices' registers
  have a wider gap between early and late arrival than the top's: 59.6 against
  51.4 ps at SS and 37.4 against 30.8 ps at FF on average (``queue-gates-11``).
- ``queue-gates-11``: the flat session's register is 5.26 ps later at SS (early
  arrival 2.0 ps before) and 5.22 ps later at FF (early 2.41 ps after); the
  check reads 6.3 and 5.5 ps and passes. On ``queue-gates-16`` it reads 6.4
  and 3.5 ps (``flat-timing-16``); the registers were not printed there.

So the comparison on port paths goes by which register each session takes,
and, where the flat session takes a slice register, by the slices' wider
early-to-late gap. It passes on this layout; a layout whose flat session takes
a slice register far from the view's can fail it with no path worse than in
the view's reading. This is listed as a weakness; the check and its limit are
unchanged.

Not done
--------

The ECO stage's clock balance was not changed; on ``queue-gates-16`` ``clk``'s
top registers take the clock 3.5 ps before the slices' at FF. Slew repair on
the global routes still puts back about 400 buffers, and whether routed wires
would have needed them was not measured. The hold step inside the setup
repair on the global routes, and the buffers that the same call puts in after
it (173 in release 1.4, 215 in ``queue-gates-16``), were seen in the log
only; the layout tool's reasons were not traced. ``make signoff`` from a
clean checkout, the ``--release`` runs and ``make handoff`` were not run on
this layout.
