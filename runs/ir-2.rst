Static IR drop after the grid changes
=====================================

Runs ``signoff-slice-ir-2`` and ``signoff-cluster-ir-2`` are ``signoff run ...
--only power,ir`` on the layouts ``layout-slice-3`` and ``layout-cluster-3``
(RTL of commit ``13889db`` with the retire rule of ``80c5d43`` before its port
fix, grid of commit ``c74369b``). Each took about 12 minutes, most of it in the
workload's gate-level run.

Cause
-----

The slice's drop peaked at the four data register files, at 4.6 mV on the east
ones against 3.5 mV on the west ones and about 2 mV at the standard cells. A
register file takes its supply on horizontal M4 bars that run across its
8.36 um width every 0.768 um, and the slice's M5 straps at a 5.4 um pitch
crossed each bar once or twice, fewer times on the east column. Its whole
current left through those few vias and along the bars.

The top's first figure (run ``signoff-cluster-ir-1``, 5.55%) came from 1.6 um M8
and M9 straps at a 25 um pitch, with each bump a single point on its strap. At
0.4 ohm a square, 25 um of such a strap is about 6 ohm, so a few milliamperes
from each bump dropped tens of millivolts before reaching the M7 straps over the
slices.

Fix
---

- The memories' macro grid in ``flow/pdn.tcl`` has its own M5 straps across the
  M4 bars, at 1.35 um in the slice and 2.7 um in the top, joined to M6.
- The top's M8 and M9 straps went from a 25 um to a 6.25 um pitch (1.6 um wide,
  1.0 um apart), which keeps every rail's strap under a bump at the 50 um bump
  pitch. M8 and M9 carry no signals.
- Each bump's 16 um pad now feeds every strap of its rail under it, at points
  2 um apart along the pad. ``scripts/bump_sources.py`` writes them from the
  routed DEF into ``signoff/hiz_cluster.bumps.toml`` (``make bump-sources``). It
  stops when a bump lies on no strap, which it did on the 25 um grid for a bump
  moved off its strap.

Results
-------

==========================  ==============  ==============  =====
Level and rail              Before          After           Limit
==========================  ==============  ==============  =====
Slice VDD                   0.66 %          0.21 %          0.6 %
Slice VSS                   0.69 %          0.20 %          0.6 %
Top VDD                     5.55 %          1.33 %          1.8 %
Top VSS                     5.19 %          1.26 %          1.8 %
==========================  ==============  ==============  =====

The slice's "before" is ``signoff-slice-ir-2``'s first run on the layout of the
old grid (the earlier 0.69/0.73% of ``signoff-slice-full-1`` came from an older
layout). The top's worst node now lies at ``u_slice0`` (9.3 mV), the slices'
entry point, and the two levels add up to 1.54% against 2.4% at the workload's
power (3% at 1.25 times it).

What was not run as configured
------------------------------

The top's IR check takes a hardened block's power from that block's own whole
run, and no whole slice run existed on this layout, so a plain run of the top
counted the slices at zero (0.59/0.62%, 28.5 mW). The figures above come from a
scratch configuration under ``build/`` that includes ``signoff/hiz_cluster.toml``
and adds only ``macro_mw.hiz_slice = 37.1``, the slice's power from
``signoff-slice-ir-2`` (37.09 mW). The whole sign-off of both levels repeats the
check with the slice's own figure.
