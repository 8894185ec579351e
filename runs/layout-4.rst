Layouts on the frozen RTL and the fixed slice outline
=====================================================

Runs ``layout-slice-4`` and ``layout-cluster-4`` are ``make layout-slice`` and
``make layout-cluster`` at commit ``3c2baaa``: the RTL frozen at ``b4ddd5b``,
the grid of ``c74369b`` and the slice core fixed at 69.984 x 139.59 um. The
slice took about 6 minutes from synthesis to its views, and the top about 7.

The outline was fixed from ``layout-slice-3`` on the old outline, whose routed
cells, taps and macros covered 5,466 um2 (58.8% of 69.984 x 132.84 um). At 56%
that needs 9,761 um2, which is 139.59 um at the fixed width (517 rows). The
first layout on it routed at 56.3%, because the larger core gave back few of the
repair buffers.

Measured
--------

=============================  ==============  ==============
Figure                         Slice           Top
=============================  ==============  ==============
Placed cells, routed           25,237          34,756
Hold buffers                   724             7,666
Clock buffers                  176             274
Standard-cell area (um2)       4,091.4         4,919.5
Utilization of the core        56.3%           (strip only)
SLVT share of cells            3.7%            5.7%
Die (um)                       72.1 x 141.8    299.4 x 251.9
Setup, SS (flow)               met, +0.037 ns  met, +0.009 ns
Hold, SS / FF (flow)           +0.026 / +0.004 +0.014 / +0.010
Overflow, router violations    0, 0            0, 0
=============================  ==============  ==============

The cluster holds 4 x 25,237 + 34,756 = 135,704 placed cells against about
114,000 in the plan. The top's 7,666 hold buffers (22% of its cells) sit
mostly on the paths into the slices' ports and the backing-store memories,
whose inputs need about 50 ps of hold at every corner; the slice's share is
2.9%.

Scan chains (``make scan-shift`` on these netlists, 9 s): the slice has seven
chains of 685 flops and one of 686 (5,481 flops), and the top ten chains of
its own, one of 657 flops with the lockup latch ahead of the ``axi_clk`` flops
and nine of 658, with the slices' 32 chains brought to its ports. Every chain
shifted its traced length and polarity with no unknown output.

Not checked here: the top's utilization target, which the specification sets
for the partitions only.
