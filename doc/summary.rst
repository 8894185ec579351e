Quadrille-HIZ hand-off summary
==============================

Quadrille-HIZ is handed over as the routed top ``hiz_cluster`` with four
copies of the hardened slice ``hiz_slice``, in ASAP7 at 900 MHz. The figures
below come from the routed layouts of commit ``5d76208`` (slice GDS
``5778a522``, top GDS ``45d41685``), which ``make-signoff-4`` built and signed
off, and name their runs, whose records are in ``runs/``. The limits are those of *Quadrille-HIZ specification*, section
Targets and budgets.

Static IR drop
--------------

Worst static drop per rail at the full-load workload's power, from the whole
sign-off runs of ``make-signoff-4`` (``make summary-figures``, run
``summary-figures-2``). The two levels' drops add on the path from bump to
cell rail.

==========================  ==========  ==========  =========
Level                       ``VDD``     ``VSS``     Share
==========================  ==========  ==========  =========
Slice                       0.275%      0.241%      0.6%
Top                         1.286%      1.241%      1.8%
Sum                         1.560%      1.482%      2.4%
Sum at 1.25 x full load     1.950%      1.853%      3%
==========================  ==========  ==========  =========

The top's drop is taken with the slices' own full-load power (36.97 mW each
from the slice's run) added to the top's, since its mesh carries their
current. The worst points are where the top's M7 straps join the supply pins
of ``u_slice0``, the westmost slice (38.2, 177.5 um). With the slices' power
left out, as in the earlier run ``signoff-cluster-full-2``, the top's drop was
0.55% and 0.60%.

Power
-----

Power at the typical corner (TT, 0.7 V, 25 C) from the testbench's activity on
both routed netlists with their parasitics (``make power-ratios``, run
``power-ratios-5``). Full load is four quads per clock, every one a hit with a
metadata write. Macro power is **an estimate**: the enable count of each of
the 24 register files and memories in the window, times the specification's
figure at one access every clock (1.2 mW for a 128x64 register file, 2.4 mW for
a 256x128 memory).

=============  ===========  ==================  ==========
Load           Cells (mW)   Macros (mW, est.)   Total (mW)
=============  ===========  ==================  ==========
Full load      32.698       28.800              61.498
Quarter load   10.752       7.200               17.952
Idle           0.643        0.000               0.643
=============  ===========  ==================  ==========

==========================================  =========  ==================
Ratio                                       Limit      Measured
==========================================  =========  ==================
Idle standard-cell power / full load        15%        2.0%
Quarter load / full load, total (est.)      40%        29.2%
Quarter load / full load, standard cells    40%        32.9%
Idle clocks with a macro enabled            none       0 of 1,500 clocks
==========================================  =========  ==================

Vt mix
------

Placed cells of the routed netlists without fill, decap and tap cells
(``make summary-figures``, run ``summary-figures-2``). The cluster is four
slices and the top.

===========  ========  ========  ========  ========  =========
Level        RVT       LVT       SLVT      Cells     SLVT
===========  ========  ========  ========  ========  =========
Slice        20,566    3,052     869       24,487    3.5%
Top          22,735    3,088     1,482     27,305    5.4%
Cluster      104,999   15,296    4,958     125,253   4.0%
===========  ========  ========  ========  ========  =========

The limit is SLVT on at most 28% of cells.

Not measured
------------

- Dynamic IR drop. The drop above is static, with ideal supplies at the bump
  positions.
- Macro power from a model of the memories. The kit's register files and
  memories have no power model, so their figures are estimates.
- Glitch power. The activity comes from a simulation without cell delays.
- Power at other corners, and with parasitics other than the single
  extraction that serves every corner.
