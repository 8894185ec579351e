Quadrille-HIZ hand-off summary
==============================

Quadrille-HIZ is handed over as the routed top ``hiz_cluster`` with four
copies of the hardened slice ``hiz_slice``, in ASAP7 at 900 MHz. The figures
below come from the routed layouts of release 1.1, commit ``05113a2`` (slice
GDS ``b9259c32``, top GDS ``db4782a1``), which ``make-signoff-5`` built and
signed off, and name their runs, whose records are in ``runs/``. The limits are those of *Quadrille-HIZ specification*, section
Targets and budgets.

Static IR drop
--------------

Worst static drop per rail at the full-load workload's power, from the whole
sign-off runs of release 1.1 (``make summary-figures``, run
``summary-figures-3``, on the reports of ``release-slice-2`` and
``release-cluster-3``). The two levels' drops add on the path from bump to
cell rail.

==========================  ==========  ==========  =========
Level                       ``VDD``     ``VSS``     Share
==========================  ==========  ==========  =========
Slice                       0.325%      0.291%      0.6%
Top                         1.298%      1.251%      1.8%
Sum                         1.623%      1.543%      2.4%
Sum at 1.25 x full load     2.028%      1.928%      3%
==========================  ==========  ==========  =========

The top's drop is taken with the slices' own full-load power (37.28 mW each
from the slice's run) added to the top's, since its mesh carries their
current. The worst points are where the top's M7 straps join the supply pins
of ``u_slice0``, the westmost slice (38.2, 177.5 um). With the slices' power
left out, as in the earlier run ``signoff-cluster-full-2``, the top's drop was
0.55% and 0.60%.

Power
-----

Power at the typical corner (TT, 0.7 V, 25 C) from the testbench's activity on
both routed netlists with their parasitics (``make power-ratios``, run
``power-ratios-6``). Full load is four quads per clock, every one a hit with a
metadata write. Macro power is **an estimate**: the enable count of each of
the 24 register files and memories in the window, times the specification's
figure at one access every clock (1.2 mW for a 128x64 register file, 2.4 mW for
a 256x128 memory).

=============  ===========  ==================  ==========
Load           Cells (mW)   Macros (mW, est.)   Total (mW)
=============  ===========  ==================  ==========
Full load      33.949       28.800              62.749
Quarter load   11.350       7.200               18.550
Idle           0.877        0.000               0.877
=============  ===========  ==================  ==========

==========================================  =========  ==================
Ratio                                       Limit      Measured
==========================================  =========  ==================
Idle standard-cell power / full load        15%        2.6%
Quarter load / full load, total (est.)      40%        29.6%
Quarter load / full load, standard cells    40%        33.4%
Idle clocks with a macro enabled            none       0 of 1,500 clocks
==========================================  =========  ==================

Vt mix
------

Placed cells of the routed netlists without fill, decap and tap cells
(``make summary-figures``, run ``summary-figures-3``). The cluster is four
slices and the top.

===========  ========  ========  ========  ========  =========
Level        RVT       LVT       SLVT      Cells     SLVT
===========  ========  ========  ========  ========  =========
Slice        18,820    3,432     1,732     23,984    7.2%
Top          19,463    2,222     1,514     23,199    6.5%
Cluster      94,743    15,950    8,442     119,135   7.1%
===========  ========  ========  ========  ========  =========

The limit is SLVT on at most 28% of cells. Of the cluster's 33.9 mW of
standard cells at full load, the top takes 8.1 mW and each slice 6.5 mW; in
release 1.0's successor (``power-ratios-5``) they took 8.1 and 6.2 mW of
32.7 mW, and the slices' rise comes from their stronger output buffers and
more SLVT cells.

Not measured
------------

- Dynamic IR drop. The drop above is static, with ideal supplies at the bump
  positions.
- Macro power from a model of the memories. The kit's register files and
  memories have no power model, so their figures are estimates.
- Glitch power. The activity comes from a simulation without cell delays.
- Power at other corners, and with parasitics other than the single
  extraction that serves every corner.
