Repair cells of the routed top, by net
======================================

Run ``repair-census-1`` is ``make repair-census`` on the layouts of
``make-signoff-4`` (commit ``5d76208``, top GDS ``45d41685``, slice GDS
``5778a522``), with the scripts of this record's commit. It was taken before
any change to the flow.

``scripts/repair_census.tcl`` reads the routed DEF, the SS libraries, the
slice's SS view and the routed parasitics. It follows every repair cell
(``load_slew*`` for slew and load repair, ``rebuffer*`` for timing repair, and
``max_length*``, ``wire*``, ``split*``) back to the first driver that is not
one, and groups the cells by that driver's net: a tree is the net as synthesis
left it, with all its repair cells. For each tree it records the driver, every
sink, the sinks that are pins of a slice or a memory, and the slew at the sinks
on the routed parasitics. It then removes every repair cell of the level at
once and gives the worst slew at the same sinks on placement estimates of the
rebuilt nets. ``scripts/repair_table.py`` adds each tree's routed length by
layer from the DEF, whether a wire of the tree lies over a slice or a memory,
and the unit of the driver and of the sinks (the rule of the specification's
planned-size table), and classes every tree by that unbuffered slew: over the
kit's limit of 320 ps, within the route stage's slew margin of 10% (288 to
320 ps), or under 288 ps, split by whether it runs into a block, over one, or
neither. Every sink is classed against 320 ps, though the slice views give
some of their inputs limits down to 295 ps.

The unbuffered slews are estimates on placement wires (Steiner trees at the
platform's mean layer values), not on routed wires, and a tree with a very
high fanout is estimated as one net. Nothing else was measured.

Top
---

.. code-block:: text

   limit 320 ps, margin 10% (288 ps); 3014 trees, 4194 load_slew, 2090 rebuffer, 6 other

   class                         trees load_slew rebuffer  other  len_med  len_max  unbuf_med  unbuf_max
   over the limit                  175       640      467      0      212    12200        394     129808
   within the margin                70       138       33      0      165      340        302        320
   sharper edge into a block       409       561      365      1      146      333         74        280
   sharper edge over a block       895      1345      511      5      111     1161         92        288
   sharper edge elsewhere         1465      1510      714      0       49      274         70        287

Lengths are routed microns of the whole tree, slews are ps at SS. The
largest groups by driving and receiving unit (``load_slew`` and ``rebuffer``
cells, trees):

.. code-block:: text

   over the limit               port             several                                    259   268     2
   sharper edge elsewhere       u_crossbar       u_crossbar                                 386    47   383
   sharper edge over a block    u_backing        u_backing                                  322    85   179
   sharper edge into a block    u_backing        u_backing                                  196   152   139
   sharper edge into a block    u_slice3         u_slice3                                   233    90   115
   sharper edge elsewhere       u_cpl_router     u_cpl_router                               148   160    78
   over the limit               u_slice0         u_outputs                                  202    86    75
   sharper edge elsewhere       u_backing        u_backing                                  175    54   123
   sharper edge over a block    u_slice1         u_outputs                                  151    55   112

The table of every tree (``build/repair_census/hiz_cluster/table.csv``) has the
root net, driver, sinks, lengths by layer and the slices or memories that it
crosses; it is rebuilt by the target and not committed.

Cause by class
--------------

*Over the limit* (175 trees, 640 slew and 467 timing repair cells) are needed
by the kit's limit: the scan enable's tree alone (7,305 sinks, 521 cells), the
scan inputs to the slices, and the long nets from ``u_slice0`` and
``u_slice1`` across the die to the output registers and the backing store
(median 212 um).

*Within the margin* (70 trees, 138 slew repair cells) are needed only by the
10% slew margin that the route stage's repair keeps for the growth of slews
from global to detailed routes.

The three *sharper edge* classes (2,769 trees, 3,416 slew repair cells) have
unbuffered slews at their sinks of 70 to 92 ps at the median, far under both
the limit and the margin. They are the router's repair of nets among hardened
blocks, which it buffers until their edges are sharp enough that switching
neighbours cannot disturb them. The route stage's log counts 3,394 such nets
on this layout and 3,590 cells on 3,428 nets from that repair, against 11
slew violations and 147 long wires; the place stage counts 62 such nets. No
limit of the specification or the sign-off asks for that margin: the
sign-off's slew, capacitance and fanout checks go by the library's limits.
The router counts every net between the slices and the memories as among the
blocks, and the top's logic lies wholly there, so the census's own test
(a wire over a block's outline or a sink on a block's pin) splits one cause
into three classes.

The timing repair cells on the same trees (1,590) come from setup repair after
the clock tree, which rebuffers nets that the slew repair had already cut: it
removed 1,184 cells and put in 219 at that stage. Their number follows the
long nets' wire delay, which depends on the layers that the router gives
them: 35% of the wire of these trees lies on M6 and M7.

Slice
-----

The slice has 3 slew repair cells (one tree, the scan enable) and 1,430
timing repair cells on 721 trees, nearly all inside ``u_pending``,
``u_lookup`` and ``u_cache`` (median 50 um). Its route stage reports no net
among blocks that needs sharper edges, so the top's cause does not hold there,
and the slice's repair is timing repair on its own logic.
