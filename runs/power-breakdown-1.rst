Full-load power of each level by unit, group and Vt flavour
===========================================================

Run ``power-breakdown-1`` is the power breakdown on the layouts of release 1.1
(commit ``05113a2``, top GDS ``db4782a1``, slice GDS ``b9259c32``) and the
full-load dump of ``power-ratios-6`` in ``/var/cache/rel11-build/power``
(window 882.134 to 3104.134 ns, 2000 clocks, activity on all 535,264 pins),
with the scripts of this record's commit. The layouts' digests (slice netlist
``2a878c6e``, top netlist ``e1f31f16``) match those in the power ratios'
summary. OpenSTA ran ``power_breakdown.tcl`` with the environment that the
make target gives it, and the sums were made by ``power_breakdown.py --reuse``
on its list, once more after a change to the summary's format. The analysis
took 20 minutes on one thread: 4 to read the design and the dump, 8.5 for the
power, 7 for the registers' second pass.

Run ``power-breakdown-2`` is ``make power-breakdown
POWER_BREAKDOWN_BUILD=/var/cache/ms4-build
POWER_BREAKDOWN_OUT=build/power-breakdown-ms4`` on the layouts of ``make-signoff-4``
(commit ``5d76208``) and the dump of ``power-ratios-5`` in
``/var/cache/ms4-build/power``, to give the figures before release 1.1. It
passed in 24 minutes, beside another analysis.
``power_whatif.tcl`` was run by hand on the release 1.1 inputs for the
estimates at the end. The groups, units and checks are described in *Own
checks*, section Power breakdown.

All figures are mW at TT over the full-load window. Memories are left out and
shown apart: 7.2 mW a slice and none at the top by the power ratios'
estimate.

Levels
------

The units, groups and flavours of each level add up to its total within
0.1%, 0.07% at the top and 0.006% in the slices. The totals are those of
``power-ratios-6`` to the last digit, since the same tool reads the same
inputs. The sums of the cells lie a little above them, by 0.0055 mW at the
top and 0.0004 mW in each slice. The most likely cause is that the tool adds
its totals in single precision. The top's total is what remains of the
design's after the slices, so the rounding lands there. The sums of the tool's own groups (sequential 13.380,
combinational 6.428, clock 14.148 mW) equal those of the cells, 33.956 mW,
against its design total of 33.949 mW.

============  ======  ==============  ============  =============  ===================  ==============
Level         Total   power-ratios-6  Sum of cells  Clock network  Register clock pins  make-signoff-4
============  ======  ==============  ============  =============  ===================  ==============
Top           8.091   8.091           8.096         3.267          2.082                8.075
``u_slice0``  6.462   6.462           6.463         2.720          1.928                6.153
``u_slice1``  6.476   6.476           6.477         2.720          1.928                6.166
``u_slice2``  6.441   6.441           6.442         2.720          1.928                6.133
``u_slice3``  6.478   6.478           6.479         2.720          1.928                6.170
Cluster       33.949  33.949          33.956        14.148         9.795                32.698
============  ======  ==============  ============  =============  ===================  ==============

The register clock pins' figure is the internal power left in the registers
when all their other pins are held quiet. It stays counted in the registers.
The clock network with these pins takes 5.35 mW of the top and 4.65 mW of
each slice, 70% of the cluster's standard-cell power. At full load every
slice's clock gate is open in all 2000 clocks, so gating saves nothing here.

Top
---

.. code-block:: text

   hiz_cluster: 23199 standard cells, internal 4.3034, switching 3.7592, leakage 0.0283, total 8.0908
   power ratios, full load: 8.0909 mW, difference -0.0001 mW

========================  ======  ========  ========  =========  =======  =====
Unit                      Cells   Area um2  Internal  Switching  Leakage  Total
========================  ======  ========  ========  =========  =======  =====
``u_crossbar``            3,169   584       1.745     1.268      0.0028   3.016
``u_regfile``             4,325   703       0.901     0.332      0.0059   1.239
``u_backing``             5,840   1247      0.517     0.617      0.0105   1.144
``u_outputs``             3,311   719       0.521     0.392      0.0025   0.916
delivery to ``u_slice3``  640     42        0.038     0.363      0.0006   0.402
``u_bank_busy``           734     104       0.202     0.107      0.0007   0.309
delivery to ``u_slice2``  521     30        0.032     0.258      0.0003   0.290
ports                     1,495   97        0.029     0.142      0.0016   0.172
``u_axi_slave``           390     64        0.133     0.024      0.0017   0.159
delivery to ``u_slice1``  344     17        0.009     0.107      0.0001   0.116
``u_l2``                  745     138       0.036     0.040      0.0005   0.077
delivery to ``u_slice0``  433     21        0.025     0.047      0.0004   0.072
``u_cpl_router``          788     177       0.033     0.023      0.0009   0.057
``u_gate_ctrl``           130     18        0.035     0.018      0.0004   0.053
``u_input``               204     42        0.026     0.021      0.0002   0.047
level registers           26      5         0.011     0.000      0.0001   0.012
``u_flush``               97      12        0.010     0.000      0.0002   0.010
reset synchronizers       7       2         0.006     0.000      0.0000   0.006
Sum                       23,199  4022      4.308     3.759      0.0292   8.096
========================  ======  ========  ========  =========  =======  =====

===================  ======  ========  ========  =========  =======  =====  ============  ============  ======
Group                Cells   Area um2  Internal  Switching  Leakage  Total  Cells before  Total before  Change
===================  ======  ========  ========  =========  =======  =====  ============  ============  ======
clock network        878     242       1.342     1.914      0.0108   3.267  863           2.994         +0.273
registers            6,580   2409      2.661     0.371      0.0028   3.034  6,580         2.879         +0.156
hold buffers         278     18        0.002     0.001      0.0000   0.003  322           0.003         +0.000
port drivers         1,478   121       0.042     0.102      0.0006   0.145  1,441         0.155         -0.010
repair buffers       2,390   197       0.083     0.633      0.0042   0.721  6,290         1.538         -0.817
combinational logic  11,595  1036      0.177     0.738      0.0108   0.925  11,809        0.512         +0.414
Sum                  23,199  4022      4.308     3.759      0.0292   8.096  27,305        8.080         +0.017
===================  ======  ========  ========  =========  =======  =====  ============  ============  ======

=======  ======  ========  ========  =========  =======  =====  ============  ============  ======
Flavour  Cells   Area um2  Internal  Switching  Leakage  Total  Cells before  Total before  Change
=======  ======  ========  ========  =========  =======  =====  ============  ============  ======
RVT      19,463  3531      2.886     1.690      0.0033   4.579  22,735        4.536         +0.043
LVT      2,222   318       0.413     0.376      0.0039   0.793  3,088         1.226         -0.433
SLVT     1,514   173       1.009     1.693      0.0220   2.724  1,482         2.318         +0.406
Sum      23,199  4022      4.308     3.759      0.0292   8.096  27,305        8.080         +0.017
=======  ======  ========  ========  =========  =======  =====  ============  ============  ======

The reset synchronizers are the units ``u_core_reset`` and ``g_slice[0]`` to
``g_slice[3]``. "Before" is ``power-breakdown-2``. The four ``u_backing`` RAMs were enabled
in no clock of the window.

Slice
-----

The four slices differ by less than 0.04 mW in any row, so ``u_slice0``
stands for them. Its ``ports`` unit holds the 221 ``BUFx12f`` output buffers.

.. code-block:: text

   u_slice0: 23984 standard cells, internal 4.0209, switching 2.3875, leakage 0.0539, total 6.4622
   power ratios, full load: 6.4622 mW, difference +0.0000 mW

===============  ======  ========  ========  =========  =======  =====
Unit             Cells   Area um2  Internal  Switching  Leakage  Total
===============  ======  ========  ========  =========  =======  =====
``u_cache``      6,524   872       1.349     0.679      0.0037   2.032
``u_pending``    7,930   1506      0.842     0.584      0.0223   1.448
``u_plane``      1,931   271       0.502     0.377      0.0024   0.882
``u_intake``     1,251   387       0.484     0.303      0.0020   0.789
``u_update``     1,543   265       0.366     0.192      0.0023   0.560
``u_lookup``     2,171   315       0.298     0.125      0.0011   0.424
``u_service``    1,474   223       0.075     0.048      0.0014   0.124
level registers  469     98        0.046     0.035      0.0007   0.081
``u_config``     256     71        0.040     0.036      0.0003   0.076
ports            433     67        0.018     0.010      0.0175   0.045
``u_reset``      2       0         0.001     0.000      0.0000   0.001
Sum              23,984  4075      4.021     2.388      0.0538   6.463
===============  ======  ========  ========  =========  =======  =====

===================  ======  ========  ========  =========  =======  =====  ============  ============  ======
Group                Cells   Area um2  Internal  Switching  Leakage  Total  Cells before  Total before  Change
===================  ======  ========  ========  =========  =======  =====  ============  ============  ======
clock network        693     188       1.119     1.590      0.0118   2.720  658           2.479         +0.241
registers            5,481   2004      2.486     0.097      0.0028   2.586  5,481         2.568         +0.018
hold buffers         165     11        0.003     0.004      0.0000   0.007  210           0.001         +0.005
port drivers         529     82        0.024     0.054      0.0175   0.096  529           0.062         +0.034
repair buffers       750     83        0.020     0.131      0.0025   0.154  1,433         0.225         -0.071
combinational logic  16,366  1707      0.369     0.512      0.0192   0.900  16,176        0.818         +0.082
Sum                  23,984  4075      4.021     2.388      0.0538   6.463  24,487        6.153         +0.309
===================  ======  ========  ========  =========  =======  =====  ============  ============  ======

=======  ======  ========  ========  =========  =======  =====  ============  ============  ======
Flavour  Cells   Area um2  Internal  Switching  Leakage  Total  Cells before  Total before  Change
=======  ======  ========  ========  =========  =======  =====  ============  ============  ======
RVT      18,820  3336      2.665     0.651      0.0031   3.319  20,566        3.492         -0.174
LVT      3,432   463       0.400     0.295      0.0054   0.701  3,052         0.633         +0.067
SLVT     1,732   277       0.956     1.442      0.0453   2.443  869           2.028         +0.415
Sum      23,984  4075      4.021     2.388      0.0538   6.463  24,487        6.153         +0.309
=======  ======  ========  ========  =========  =======  =====  ============  ============  ======

Where the 1.25 mW went
----------------------

Each slice rose by 0.31 mW, and 0.24 mW of it is the clock network. The
slice's registers are the same 5,481, but its tree now has 148 SLVT clock
buffers against 111, with 77 ``BUFx12f`` (58 before), 52 ``BUFx6f`` (45) and
four new ``BUFx16f``. These buffers take 0.25 mW more. The clock gates were
resized from ``ICGx2`` to ``ICGx3`` and their sum barely moved. The 221
``BUFx12f`` output buffers add only 0.034 mW a slice. Few of their outputs
switch at full load (0.007 mW of switching), and most of what they cost is
leakage, 0.0175 mW, a third of the slice's leakage. Leakage as a whole rose
by 0.029 mW a slice. The doubled SLVT share is mostly the new clock buffers
and output buffers: of the slice's 2.44 mW in SLVT cells, 2.21 mW is clock
network.

The top's total stayed within 0.02 mW, but its groups moved. Repair buffers
fell by 0.82 mW with 3,900 fewer cells. The logic and registers that drove
those buffers now drive the long wires themselves, and combinational logic
rose by 0.41 mW (the crossbar by 0.17 mW, the delivery logic of
``u_slice1`` to ``u_slice3`` by 0.24 mW) and registers by 0.16 mW. The clock
network rose by 0.27 mW, most of it 20 more ``BUFx24`` clock buffers
(0.22 mW).

Levers
------

These are estimates, with no timing check. The swaps were made in
``power_whatif.tcl`` with ``replace_cell`` on the release 1.1 layouts and the
same dump, and the other figures come from the tables above.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Change
     - Estimate (mW)
     - Basis
   * - Each slice's clock tree back to its size in ``make-signoff-4``, and
       the top's ``BUFx24`` clock buffers as before
     - 1.18
     - the slice's clock network at 2.479 mW in ``power-breakdown-2``
       (4 x 0.24), and 0.22 for the top's ``BUFx24`` buffers
   * - SLVT cells of the slices and of the top as LVT
     - 1.23
     - ``power_whatif.tcl``: 0.241 a slice (``u_slice1``), 0.264 at the top
   * - Delivery logic to ``u_slice1`` to ``u_slice3`` placed at its slice as
       that of ``u_slice0`` is
     - 0.59
     - the four delivery units at 0.879 mW against 4 x 0.072 for that of
       ``u_slice0``
   * - ``BUFx12f`` output buffers of the slices as ``BUFx6f``
     - 0.078
     - ``power_whatif.tcl``, 0.0195 a slice (``u_slice0``)

The first two overlap and do not add up: most of the slices' new clock
buffers are SLVT. The SLVT swap saves mostly internal power, 0.188 mW of the
0.241 mW a slice, and 0.041 mW of leakage. The nets that enter ``u_slice3`` carry 12.2 fF of wire on average (35.7 fF at
most) against 0.63 fF of pins, over 341 nets, so their switching power is the
top's wire. The output nets of ``u_slice0`` carry 19.7 fF of wire against 0.65 fF of
pins, but they switch little at full load.

Not checked
-----------

- No swap was timed. The slice's clock tree, the SLVT cells and the output
  buffers were chosen by the layout for timing, and undoing them may cost
  setup or hold slack. The SLVT swap is an upper bound on its saving.
- The clock-pin figure is an estimate, as said in *Own checks*.
- ``power-breakdown-2`` analyses the layouts and dump that ``power-ratios-5``
  made, not a new run of the bench.

The check was seen to fail on a power folder without the dump, on a level
total changed by 0.05 mW in the tool's list, and on a line with an extra field
(*Own checks*, section Power breakdown).
