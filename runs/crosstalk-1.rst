Crosstalk on the routed levels
==============================

Run ``crosstalk-1`` is ``make crosstalk CROSSTALK_BUILD=/var/cache/rel11-build``
on the release 1.1 layouts (commit ``05113a2``, top GDS ``db4782a1``, slice
GDS ``b9259c32``), with the scripts of this record's commit. It measures only;
the flow is unchanged, and its hook ``repair_settings`` still turns the
layout tool's noise cures off.

``scripts/crosstalk.tcl`` reads a level's ``8_final.odb`` in the layout tool with one
corner's libraries (and the slice's view of that corner at the top), the
project's functional constraints once, and the routed ``final.spef``; one
session for each level at SS and one at FF. In each session it takes three
readings with the hook ``coupling_reading`` of ``tools/pnr_hooks.tcl``:
*plain* (the tool's reading of sign-off with its factors neutral and no
crosstalk), *coupled* (the same with its coupling term on: late edges
later and early edges earlier by each net's coupling capacitance and the
timing windows of its neighbours) and *plain again*, which must give the
first to the digit, and did. The plain reading equals the session's reading
without any aim at all. For every driver it records the late and early delay
of its stage (arc into the driver and wire) to each load and the worst slew at
its loads, and for every endpoint the setup and hold slack, in both readings.
``scripts/crosstalk_table.py`` classes the nets as ``repair_table.py`` does:
clock; driven by a slice or memory (*from a block*); a load on a slice's or a
memory's pin (*into a block*); a wire over a block's outline (*over a block*);
driven by or driving a port (*port*); *elsewhere*. The make target took 1 min
49 s for the four sessions, two at a time at 4 threads each.

The coupled reading needs the couplings of the parasitics, and the release
SPEF files have them (``*CAP`` entries between two nets): the top's wires
have 99,356 fF, of which 37,834 fF (38%) couple to other nets; the slice's
36,680 fF, of which 9,488 fF (26%). ``read_spef -keep_capacitive_coupling``
only keeps the pairs for the tool's coupling report; the coupled reading was the
same with and without it, and no extraction in the session is needed. That
the reading comes from the file's couplings was checked on the slice at SS:
with ``-coupling_reduction_factor 0`` the coupled setup reading is -34.6 ps
against -87.1 ps, and with the tool's crosstalk terms turned off under the
coupling term it falls back to the plain reading exactly (+31.7 ps), so the
difference is the crosstalk terms alone. With its fitted terms off as well the
slice's coupled SS setup reads -68.4 ps and hold -16.9 ps: about a fifth of
the loss hangs on the tool's fitted terms that act through crosstalk.

Worst slack
-----------

Slacks in ps; *fails* counts endpoints under 0.

.. code-block:: text

   level        corner  reading   setup_ws  setup_tns  fails   hold_ws   hold_tns  fails
   hiz_cluster  SS      plain        75.70        0.0      0     -0.97       -1.0      1
   hiz_cluster  SS      coupled    -130.95    -6206.8    191    -37.02    -1985.6    162
   hiz_cluster  FF      plain       248.20        0.0      0      8.91        0.0      0
   hiz_cluster  FF      coupled     168.68        0.0      0    -28.47    -2911.4    559
   hiz_slice    SS      plain        31.74        0.0      0     21.90        0.0      0
   hiz_slice    SS      coupled     -87.14   -42034.1   1427    -33.34     -636.7     33
   hiz_slice    FF      plain       324.18        0.0      0      5.88        0.0      0
   hiz_slice    FF      coupled     300.09        0.0      0    -34.46    -4905.5    453

The plain readings are the layout tool's, one corner a session; the slice's equal its
flow's final report (32 ps setup, 22 ps hold at SS, 6 ps hold at FF). The
top's plain SS hold of -0.97 ps is the port path ``cpl_data[76]`` to
``u_input.cpl_in_data[76]``, which sign-off reads at +4 ps and OpenSTA at
+2.06 ps (``make-signoff-5``); that end is the top's worst hold in all three.

Nets by class
-------------

*late* is the largest change of a stage's late delay to one load, *early* the
largest change of its early delay (negative: earlier), in ps; lengths are
routed microns, *upper%* the share on M6 and M7; *setup<0* and *hold<0* count
nets whose driver lies on a path under 0, plain / coupled.

.. code-block:: text

   hiz_cluster at SS
   class            nets late>20  lt_med  lt_max early<-20   ea_min len_med  upper%   setup<0    hold<0
   clock             880       0     0.0     0.0        0      0.0      12      28    0/109     0/15
   from a block     1396     556    18.5   106.5      214    -71.5      59      52    0/0       0/0
   into a block     1510    1029    45.1   188.2     1026   -164.1      37      39    0/66      0/0
   over a block     1058     996    80.6   209.5     1029   -141.3      82      54    0/97      0/3
   port             1493       0     1.0     7.3      548    -47.1       3       0    0/23      1/157
   elsewhere       19124    9995    21.1   215.3     7059   -141.0       4      15    0/670     1/184

   hiz_cluster at FF
   clock             880       0     0.0     0.0        0      0.0      12      28    0/0       0/137
   from a block     1396     447    17.9    91.9      177    -65.6      59      52    0/0       0/0
   into a block     1510     784    23.3    87.0      882    -96.1      37      39    0/0       0/10
   over a block     1058     917    41.9    95.7      916    -88.3      82      54    0/0       0/35
   port             1493       0     0.4     4.2      174    -26.5       3       0    0/0       0/145
   elsewhere       19124    8783    16.3    98.8     2601    -92.6       4      15    0/0       0/998

   hiz_slice at SS
   clock             694       0     0.0     0.0        0      0.0      13       9    0/140     0/0
   from a block      296       0    13.2    17.5        0     -7.0      34      32    0/0       0/0
   into a block      565     143     0.0   104.1      207   -113.6       2      25    0/0       0/0
   over a block       21      15    36.0    55.9       17    -49.0      28      17    0/0       0/0
   port              531       0     0.5     5.9       63    -34.9       2       0    0/1       0/33
   elsewhere       22683    3932     5.3   176.8     6877   -127.3       2       8    0/5360    0/34

   hiz_slice at FF
   clock             694       0     0.0     0.0        0      0.0      13       9    0/0       0/60
   from a block      296       0    10.4    13.0        0     -7.0      34      32    0/0       0/0
   into a block      565      98     0.0    45.1      142    -86.1       2      25    0/0       0/163
   over a block       21       2    11.3    23.3        6    -34.3      28      17    0/0       0/3
   port              531       0     0.2     3.0       31    -24.3       2       0    0/0       0/117
   elsewhere       22683     651     2.1    74.5     1223    -83.3       2       8    0/0       0/341

Clock nets change by nothing: the coupled reading puts no crosstalk on the
clock trees (their counts above are clock pins on failing data paths). Slews
do not change either; the tool's crosstalk terms move edges, not slews.

At the top the long nets lose most: *over a block* (median 82 um, 54% on M6
and M7) loses 81 ps late at the median and 996 of 1,058 nets lose over 20 ps;
*into a block* 45 ps. The nets that lose most at SS:

.. code-block:: text

   net          class         driver_unit    sink_units          len  M6M7  slew   late   early  setup  coupled
   _09897_      elsewhere     u_regfile      u_regfile u_slice3   88    23   233  215.3   -75.8  481.3    152.3
   _02973_      over a block  u_cpl_router   u_backing u_slice0  133   115   208  209.5   -91.2  581.0    337.3
   _03094_      elsewhere     u_crossbar     u_crossbar u_slice   91    14   218  202.7   -92.2  609.8    415.7
   _00629_      over a block  u_backing      u_backing           138   100   204  198.2  -109.5  674.7    475.3
   _09335_      over a block  u_slice2       u_slice2             94    82   232  197.5   -91.2  287.2   -130.9

In the slice the losses lie in its dense logic (*elsewhere*, median 2 um):
the port buffers' nets (``net59xx``, 74 um, 234 ps slew) lose up to 177 ps,
and 5,360 nets of ``u_pending`` and ``u_cache`` lie on paths that fail.
Every net over 20 ps is in ``build/crosstalk/LEVEL.CORNER/nets_over_threshold.csv``,
the first 200 in ``nets_top.csv``.

Endpoints
---------

.. code-block:: text

   hiz_cluster SS setup: 191 under 0 only with coupling, loss median 62.1 max 435.3
     u_slice2/quad_data[34]                   u_slice2     287.2  -130.9  418.2
     u_regfile.error_cpl[31]$_SDFF_PP0_/D     u_regfile    189.5  -126.2  315.8
     u_slice2/quad_data[101]                  u_slice2     320.2  -115.1  435.3
     result_data[15]                          port         130.8  -115.1  245.9
     under 0 coupled, by unit: u_regfile 75, u_slice2 39, u_slice3 26, u_backing 23, port 18
   hiz_cluster SS hold: 161 under 0 only with coupling; worst u_input.cpl_in_data[76] -1.0 -> -37.0
     under 0 coupled, by unit: u_input 67, u_l2 49, u_crossbar 30, u_axi_slave 8
   hiz_cluster FF hold: 559 under 0 only with coupling, loss median 15.2 max 192.1
     u_axi_slave.request_addr[9]$_DFFE_PP_/D  u_axi_slave   16.4   -28.5   44.9
     under 0 coupled, by unit: u_backing 178, u_crossbar 118, u_cpl_router 110, u_input 65, u_regfile 34
   hiz_slice SS setup: 1427 under 0 only with coupling, loss median 41.2 max 202.7
     u_service.state[1]$_DFFE_PP_/D           u_service     61.1   -87.1  148.3
     under 0 coupled, by unit: u_pending 1131, u_cache 124, u_update 86, u_lookup 43
   hiz_slice SS hold: 33 under 0, all on the slice's port registers (cpl_q 21, fill_q 12)
   hiz_slice FF hold: 453 under 0 only with coupling, loss median 13.2 max 110.2
     u_cache.g_way[0].u_data.u_macro/wdata_in[50]  u_cache   8.9   -34.5   43.4
     under 0 coupled, by unit: u_cache 286 (write data into the memories), port registers 107, u_intake 43

At FF the top's hold fails on the nets into the memories of ``u_backing``
(up to -94 ps early, slack to -17.5 ps) and in ``u_crossbar`` and
``u_cpl_router``; the slice's on the write data into its own memories.

Not measured
------------

No tool here computes the height of a glitch that switching neighbours put on
a quiet net: the layout tool's glitch report counts logic glitches for energy
and refuses the coupling term, and its library report only prints the
libraries' noise tables. So noise failures on quiet nets (resets,
enables, the memories' inputs) are not measured; only delay is. The top reads
the slices by their timing views, so crosstalk inside a slice counts only in
the slice's own sessions. TT was not read. The coupled reading is the layout tool's
model of crosstalk, which no sign-off check confirms; about a fifth of it
depends on the tool's fitted terms (above).
