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
