Crosstalk on release 1.2
========================

Run ``crosstalk-3`` is ``make crosstalk`` on release 1.2's layouts (commit
``ce97e55`` for the flow, slice GDS ``66ae6bc3``, top GDS ``1769cc1f``) with
the scripts of ``5e60e02``, one corner a session, as
``runs/crosstalk-1.rst`` describes. It measures only; the layout keeps the
noise cures off and repairs on the plain reading.

.. code-block:: text

   level        corner  reading   setup_ws  setup_tns  fails   hold_ws   hold_tns  fails
   hiz_cluster  SS      plain        65.32        0.0      0     25.13        0.0      0
   hiz_cluster  SS      coupled    -197.43   -16304.6    304    -24.39     -366.6     42
   hiz_cluster  FF      plain       263.05        0.0      0      5.05        0.0      0
   hiz_cluster  FF      coupled     157.27        0.0      0    -29.40    -3067.4    744
   hiz_slice    SS      plain        45.46        0.0      0     17.99        0.0      0
   hiz_slice    SS      coupled    -121.51  -128993.5   2249    -31.80     -619.5     94
   hiz_slice    FF      plain       337.40        0.0      0      6.06        0.0      0
   hiz_slice    FF      coupled     304.27        0.0      0    -35.17    -7972.9   1051

The top's plain readings lie within 4.1 ps of the sign-off's
(``record-cluster-3``: +69.4 ps setup, +21.5 and +2.5 ps hold), the port
paths of ``runs/hold-1.rst`` making most of the difference. The slice's hold
reads within 1 ps of ``record-slice-3`` (+17.1 and +5.1 ps), and its setup
9.6 ps worse (+45.5 against +55.1 ps), as the layout's own final report does
(+45 ps); that difference was not traced.

The nets by class at SS, as in ``crosstalk-1`` (late and early changes in ps,
lengths in routed um):

.. code-block:: text

   hiz_cluster  class          nets late>20  lt_med  lt_max early<-20   ea_min len_med  upper%
                from a block   1396     597    17.3   140.2      242    -82.0      58      45
                into a block   1519    1031    42.4   219.5     1052   -158.3      30      40
                over a block   1140    1068    75.8   233.3     1097   -158.3      80      55
                port           1493       0     0.9    16.3      528    -52.1       3       2
                elsewhere     19415    9629    19.8   223.3     7179   -151.3       4      17
   hiz_slice    into a block    560     172     0.0   140.7      210   -110.9       2      26
                elsewhere     22743    5857     6.0   209.0     6919   -129.3       2       7

The coupled setup reads worse than release 1.1's (-131.0 ps at the top and
-87.1 ps in the slice, ``crosstalk-2``). The losses by class are much the
same; more paths now lie near the clock, since the SLVT cells with slack
became LVT after routing and setup repair ends at its margin, so more of them
fall below zero when the coupled delays are added (2,249 ends in the slice
against 1,427). This was not traced further.

Not measured: glitch height on quiet nets, TT, and crosstalk inside a slice
as the top sees it.
