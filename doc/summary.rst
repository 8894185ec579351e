Quadrille-HIZ hand-off summary
==============================

Quadrille-HIZ is handed over as the routed top ``hiz_cluster`` with four
copies of the hardened slice ``hiz_slice``, in ASAP7 at 900 MHz. The figures
below come from the routed layouts of release 1.5 (slice GDS ``66ae6bc3``,
top GDS ``9501d2ce``), which ``make-signoff-9`` rebuilt and signed off, and
name their runs, whose records are in ``runs/``. The limits are those of *Quadrille-HIZ specification*, section
Targets and budgets.

Static IR drop
--------------

Worst static drop per rail at the full-load workload's power, from the whole
sign-off runs of release 1.5 (``make summary-figures``, run
``summary-figures-7``, on the reports of the two sign-off runs of
``make-signoff-9``). The two levels' drops add on the path from bump to
cell rail.

==========================  ==========  ==========  =========
Level                       ``VDD``     ``VSS``     Share
==========================  ==========  ==========  =========
Slice                       0.326%      0.303%      0.6%
Top                         1.295%      1.248%      1.8%
Sum                         1.621%      1.551%      2.4%
Sum at 1.25 x full load     2.026%      1.938%      3%
==========================  ==========  ==========  =========

The top's drop is taken with the slices' own full-load power (37.18 mW each
from the slice's run) added to the top's, since its mesh carries their
current. The worst points are where the top's M7 straps join the supply pins
of ``u_slice0``, the westmost slice (38.2, 177.5 um). With the slices' power
left out, as in the earlier run ``signoff-cluster-full-2``, the top's drop was
0.55% and 0.60%.

Power
-----

Power at the typical corner (TT, 0.7 V, 25 C) from the testbench's activity on
both routed netlists with their parasitics (``make power-ratios``, run
``power-ratios-17``). Full load is four quads per clock, every one a hit with a
metadata write. Macro power is **an estimate**: the enable count of each of
the 24 register files and memories in the window, times the specification's
figure at one access every clock (1.2 mW for a 128x64 register file, 2.4 mW for
a 256x128 memory).

=============  ===========  ==================  ==========
Load           Cells (mW)   Macros (mW, est.)   Total (mW)
=============  ===========  ==================  ==========
Full load      33.309       28.800              62.109
Quarter load   10.777       7.200               17.977
Idle           0.701        0.000               0.701
=============  ===========  ==================  ==========

==========================================  =========  ==================
Ratio                                       Limit      Measured
==========================================  =========  ==================
Idle standard-cell power / full load        15%        2.1%
Quarter load / full load, total (est.)      40%        28.9%
Quarter load / full load, standard cells    40%        32.4%
Idle clocks with a macro enabled            none       0 of 1,500 clocks
==========================================  =========  ==================

Vt mix
------

Placed cells of the routed netlists without fill, decap and tap cells
(``make summary-figures``, run ``summary-figures-7``). The cluster is four
slices and the top.

===========  ========  ========  ========  ========  =========
Level        RVT       LVT       SLVT      Cells     SLVT
===========  ========  ========  ========  ========  =========
Slice        19,024    4,153     850       24,027    3.5%
Top          19,904    2,551     1,022     23,477    4.4%
Cluster      96,000    19,163    4,422     119,585   3.7%
===========  ========  ========  ========  ========  =========

The limit is SLVT on at most 28% of cells. Of the cluster's 33.3 mW of
standard cells at full load, the top takes 7.7 mW (0.13 mW of it the L2
port with its fill queue, ``power-breakdown-5``, whose top total is 0.11%
off the level's, so that run failed its own sum check) and each slice 6.4 mW,
against the target of 32.70 mW; in release 1.0's successor
(``power-ratios-5``) they took 8.1 and 6.2 mW of 32.7 mW. The slices' clock
trees stay larger than there, and no release since has brought them back
(``runs/power-recovery-1.rst``).

Crosstalk
---------

The sign-off has no crosstalk check. The layout tool's coupled reading of the
routed levels (``make crosstalk``, run ``crosstalk-7``) misses at both
levels: worst setup at SS -0.088 ns at the top and -0.122 ns in the slice,
worst hold -0.020 and -0.020 ns at the top and -0.032 and -0.035 ns in the
slice at SS and FF. The top's ECO stage repairs ends more than 50 ps under
zero in setup and 20 ps in hold in that reading (``runs/queue-gates-1.rst``);
of three protections tried before, none was kept (``runs/crosstalk-2.rst``).

Not measured
------------

- Dynamic IR drop. The drop above is static, with ideal supplies at the bump
  positions.
- Macro power from a model of the memories. The kit's register files and
  memories have no power model, so their figures are estimates.
- Glitch power. The activity comes from a simulation without cell delays.
- Power at other corners, and with parasitics other than the single
  extraction that serves every corner.
- Glitch height on quiet nets from switching neighbours, which no tool here
  computes; crosstalk at TT; and crosstalk inside a slice as the top sees it.
