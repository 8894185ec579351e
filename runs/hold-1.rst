Port hold between the flow and the sign-off
===========================================

Run ``hold-1`` reads release 1.1's routed top (commit ``05113a2``, top GDS
``db4782a1``) in the layout tool with the sign-off's own parasitics
(``parasitics/SS.spef`` of ``record-cluster-1``) and with the flow's, and
compares the worst hold of each corner with the sign-off's. It was run before
the flow changed, with a scratch script that loaded the layout once with the
flow's two corners in one mode and once with one mode a corner. Nothing else
was compared.

Cause
-----

The constraints take each port budget against the register nearest the mean
clock arrival (``at_mean_arrival`` of the sign-off's ``sdc.tcl``). The
sign-off times one corner a run, so it resolves that register at that corner
alone. The flow read setup at SS and hold at FF in one session with one mode,
and the helper then took the register that is nearest the mean at both
corners at once. At the top that register is ``slice_fill_data[227]`` of the
backing store at SS, 305.45 ps, where the sign-off resolves
``slice_fill_data[93]`` at 298.89 ps. Every input's minimum delay counts from
it, so the flow read each input's hold 6.5 ps better than the sign-off at SS.

.. code-block:: text

   cpl_data[76] -> u_input.cpl_in_data[76], SS hold
   reading                               reference arrival   slack
   sign-off (record-cluster-1)           298.89 ps           +4.44 ps
   flow, one mode for SS and FF          305.45 ps           +11.56 ps
   flow, one mode a corner               300.34 ps           +5.89 ps

A further 3 ps came from the parasitics: the platform's technology LEF gives
the vias no resistance, and the sign-off sets them to the platform's values
(``setRC.tcl``) before extraction, while the flow extracted without them.

Fix
---

Each corner now has a scene and a mode of its own, and the constraints are
read once into each (``read_corners`` and ``setup_timing`` in
``flow/common.tcl``, commit ``dfe7613``). Repair and reports take every scene,
whichever mode is current; commands go back to the slow corner's mode, whose
clocks the flow's own queries name (``68b1fe7``). Extraction in the ECO and
final stages now sets the vias to the platform's resistance first
(``set_via_resistances``).

Worst hold and setup of release 1.1's top, in ps:

.. code-block:: text

   reading                                     SS hold   FF hold   SS setup
   sign-off (record-cluster-1)                  +4.4      +1.0      +71
   flow, one mode, sign-off parasitics         +12.0      +5.4      +61.4
   flow, a mode a corner, sign-off parasitics   +5.9      +1.4      +72.2
   flow, a mode a corner, flow parasitics       +2.8      +2.5      +72.1

The last line has the parasitics without via resistance, from before the fix.

A second cause showed on the first layouts with the fix (``q-cluster-2``,
``--only slack,electrical,clocks`` on the layouts of ``a0beaad``): the stages
read the constraints before the wires were estimated or extracted, so the
helper picked the references on unloaded clock nets, and the flow still read
the ``cpl_data`` inputs' SS hold 8.4 ps and ``quad_in_data``'s FF hold 8.1 ps
better than the sign-off. Every stage now reads the constraints again once
the wires are estimated or extracted (``a739c08``).

Hold is repaired in the ECO stage against SS and FF together, each to a
margin of its own: the corner's mode carries the sign-off's hold uncertainty
plus the margin, 10 ps at SS and 6 ps at FF at both levels
(``flow/hiz_slice.tcl``, ``flow/hiz_cluster.tcl``; ``96a3a84``, and
``ce97e55`` for the top's FF margin). The specification derives them (section
Targets and budgets). At 3 ps of FF margin the top of ``212d35a`` missed FF
hold by 0.7 ps in the sign-off (``q-cluster-4``, ``quad_in_data[53]``), which
the flow read 3.2 ps better.

Result
------

Worst slack of release 1.2's layouts (``ce97e55``; slice GDS ``66ae6bc3``,
top GDS ``1769cc1f``) in the sign-off's whole runs ``record-slice-3`` and
``record-cluster-3``, with the flow's final report beside it, in ns:

.. code-block:: text

   level  corner  hold sign-off  hold flow  setup sign-off  target hold
   top    SS      +0.0215        +0.025     +0.0694         +0.008
   top    TT      +0.0108        not read   +0.2038         +0.003
   top    FF      +0.0025        +0.005     +0.2650          0.000
   slice  SS      +0.0171        +0.018     +0.0551         +0.008
   slice  TT      +0.0114        not read   +0.2471         +0.003
   slice  FF      +0.0051        +0.006     +0.3428          0.000

Hold buffers: top 433 (release 1.1: 278), slice 203 (release 1.1: 165).

The flow reads the worst hold within 3.5 ps (SS) and 2.5 ps (FF) of the
sign-off at the top and within 1 ps in the slice, but not every port path of
the top within 1 ps. Compared path by path over the paths that both reports
list, ``s_axi_araddr[6]`` reads 6.4 ps better at SS and 3.6 ps better at FF,
and ``quad_in_data`` up to 4.4 and 2.4 ps. The cause is the same helper: it
takes the clock arrivals of every scene that the session holds, and when the
constraints are read again with both scenes built, each mode resolves its
reference register over both corners once more. Only a session with one
corner resolves them as the sign-off does. The fix that remains is to read,
in each mode, constraints resolved in a session of that corner alone (as
``make handoff`` writes them, one plain SDC a corner); it was not done in
this release. The margins cover the difference on these layouts.
