Hand-off views
=============

Run ``handoff-1`` is ``make handoff`` at commit ``2873885`` on the routed
layouts of the release runs (a build folder whose ``hiz_slice`` and
``hiz_cluster`` are those of the clean checkout of ``1080ea0`` in which
``release-slice-1`` and ``release-cluster-1`` ran; slice GDS ``5778a522``, top
GDS ``548eeeaf``). The target checked that the sources listed in the layouts'
checksum files match the checkout, then wrote the views in about 2 minutes, and
the model check took about 3 minutes at three corners side by side.

.. code-block:: text

   hiz_cluster.2873885.gds    hiz_slice.2873885.gds
   hiz_cluster.2873885.lef    hiz_slice.2873885.lef
   hiz_cluster.2873885.v      hiz_slice.2873885.v
   hiz_cluster.2873885.spef   hiz_slice.2873885.spef
   hiz_cluster.func.2873885.sdc   hiz_slice.func.2873885.sdc
   hiz_cluster.shift.2873885.sdc  hiz_slice.shift.2873885.sdc
   hiz_slice.ss.2873885.lib   hiz_slice.tt.2873885.lib   hiz_slice.ff.2873885.lib
   sources.sha256  SHA256SUMS

   abstract hiz_slice: 562 signal pins, VDD 26 and VSS 26 supply shapes, 12 obstruction shapes
   abstract hiz_cluster: 1530 signal pins, VDD 47 and VSS 47 supply shapes, 15 obstruction shapes

Each file names its level, its corner or mode where it has one, and the
commit; the text views also say so in a header line. The GDS files are the
flow's own, the top's with the slice's layout inside it. The slice's abstract
has its M6 supply straps as ``VDD`` and ``VSS`` pins, and the top's its M9
straps. There is one SPEF a level, because the platform has one set of
extraction rules, which the flow and the sign-off use at SS, TT and FF.

The model check failed, as in ``views-1``: the views are up to 26.28 ps (SS),
16.97 ps (TT) and 12.34 ps (FF) pessimistic in setup on eight slice inputs, and
up to 8.61 ps in hold on ``quad_valid``, against a tolerance of 2 ps. Every
other input check agrees within 0.2 ps and every clock-to-output arc within
0.9 ps. The miss is listed in ``signoff/pending`` (``model-check``).

Not checked: the hand-off SPEF against the sign-off's own extraction, the
views' clock-pin arcs, output slews and pin capacitances, and the constraints
outside the sign-off's own ``sdc`` check (they are copied unchanged, and source
the sign-off's ``sdc.tcl`` for their port budgets).
