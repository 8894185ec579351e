Hand-off constraints that stand alone
=====================================

Run ``handoff-sdc-1`` is ``make handoff`` at commit ``d5de82c`` on the routed
layouts of ``make-signoff-4`` (slice GDS and top GDS as in ``handoff-2``).

Cause
-----

The hand-off's SDC of each level and mode was a copy of the project's
constraints, which source the sign-off's ``sdc.tcl`` from its install path and
call ``at_mean_arrival`` for every port budget. An integrator's timer has
neither, so it could not read the budgets at all.

Fix
---

``make handoff`` now writes each SDC with ``scripts/handoff_sdc.py``. It reads
the hand-off's netlist and SPEF with the project's constraints in OpenSTA, one
session for each corner as the sign-off reads them, takes the constraints back
from the timer as it resolved them, and writes them as plain SDC, each port
budget against a named reference register. The project's constraints keep
their mean-arrival budgets.

Alone at each corner the constraints resolve another reference register for
every clock but the slice's shift mode. The script names the one register
whose early and late clock arrival comes nearest, at SS, TT and FF, to those of
the register resolved at that corner:

.. code-block:: text

   handoff sdc hiz_slice func clk: u_pending.union_change[14][30]$_DFFE_PP_/CLK, within 0.21 ps at every corner ...
   handoff sdc hiz_slice shift clk: no reference register at any corner, budgets from the clock edge
   handoff sdc hiz_cluster func axi_clk: u_axi_slave.request_addr[8]$_DFFE_PP_/CLK, within 4.26 ps at every corner
     of the register resolved there (ss u_axi_slave.request_wdata[5]$_DFFE_PP_/CLK, tt u_axi_slave.b_error$_SDFFE_PP0P_/CLK,
     ff u_axi_slave.b_error$_SDFFE_PP0P_/CLK)
   handoff sdc hiz_cluster func clk: u_cpl_router.route_word[0][69]$_DFFE_PP_/CLK, within 0.74 ps at every corner ...
   handoff sdc hiz_cluster shift axi_clk: u_axi_slave.s_axi_rdata[23]$_SDFFE_PP0P_/CLK, within 0.21 ps at every corner ...
   handoff sdc hiz_cluster shift clk: g_slice[2].u_slice_reset.rst_n_out$_DFF_P_/CLK, within 0.64 ps at every corner ...

Taking the register of one corner for all three would have left gaps of 0.83
to 1.56 ps in the slice and up to 6.56 ps in the top.

Check
-----

``make sdc-check`` then read each level, mode and corner in fresh OpenSTA
sessions, once with the constraints as the sign-off reads them and once in the
hand-off's folder with its netlist, SPEF, SDC and the slice's view alone. The
figures below are those of the check with the comparison through every port
(next commit, same hand-off, ``make sdc-check HANDOFF_COMMIT=d5de82c``). Worst
slack in ps:

=============  =====  ======  =======================  =======================
Level          Mode   Corner  Setup, flow / hand-off   Hold, flow / hand-off
=============  =====  ======  =======================  =======================
``hiz_slice``  func   SS      35.78 / 35.78            18.13 / 18.13
``hiz_slice``  func   TT      229.38 / 229.59          13.02 / 13.02
``hiz_slice``  func   FF      333.19 / 333.09          5.16 / 5.16
``hiz_slice``  shift  SS      9404.58 / 9404.58        42.46 / 42.46
``hiz_slice``  shift  TT      9444.61 / 9444.61        27.77 / 27.77
``hiz_slice``  shift  FF      9465.68 / 9465.68        16.81 / 16.81
top            func   SS      41.65 / 40.90            18.74 / 18.74
top            func   TT      190.95 / 191.08          13.51 / 13.51
top            func   FF      256.06 / 256.77          6.99 / 10.07
top            shift  SS      4795.37 / 4795.37        38.93 / 38.74
top            shift  TT      4852.91 / 4852.91        19.07 / 18.95
top            shift  FF      4880.74 / 4880.74        7.41 / 7.31
=============  =====  ======  =======================  =======================

The worst slack through each of the slice's 562 ports agrees within 0.21 ps,
and through each of the top's 1530 within 0.74 ps, but for the ports of
``axi_clk`` in functional mode. The check failed with exit 1:

.. code-block:: text

   hiz_cluster  func   tt      1530    -4.26  s_axi_araddr[0] setup  210 over
   hiz_cluster  func   ff      1530    -3.31  s_axi_araddr[0] setup  210 over
   SDC CHECK FAIL: hiz_cluster func ff worst hold slack 10.07 ps from the hand-off, 6.99 ps from the constraints, +3.07 ps
   SDC CHECK FAIL: hiz_cluster func ff: 210 port slacks differ by more than 1 ps, the most -3.31 ps at s_axi_araddr[0] setup
   SDC CHECK FAIL: hiz_cluster func tt: 210 port slacks differ by more than 1 ps, the most -4.26 ps at s_axi_araddr[0] setup

At SS the constraints count ``axi_clk``'s budgets from
``u_axi_slave.request_wdata[5]``, at TT and FF from ``u_axi_slave.b_error``,
and no register of that clock comes within 4.26 ps of both at every corner.
One SDC for all corners cannot close that gap with a reference pin, nor with a
latency written out, which would hold at one corner only. The miss stays open:
it needs either an SDC for each corner or constraints that resolve one
register for all corners, and ``constraints/`` was not changed here.

``make model-check`` passed at every corner, as in ``handoff-2``. The whole of
``make handoff`` took 16.7 minutes, the SDC script about 3 of them and the
check about 5, four timer sessions side by side.

Bad SDC
-------

The check first compared the worst slack only. A copy of the hand-off folder
with the slice's functional SDC changed passed it three times: with the
reference pin dropped from the ``-min`` input budgets, then from the ``-min``
output budgets, since OpenSTA keeps one delay for each port and clock edge and
the ``-max`` line's reference serves both, and then with the ``-max`` output
budget raised from 450 to 460 ps, which is off the worst path. The check now
also compares the worst slack through each port, and the last copy fails it
(``make sdc-check SDC_CHECK_DIR=COPY SDC_CHECK_LEVELS=hiz_slice
SDC_CHECK_MODES=func``):

.. code-block:: text

   hiz_slice    func   ss       562   -10.03  amb_data[17] setup  221 over
   SDC CHECK FAIL: hiz_slice func ff: 222 port slacks differ by more than 1 ps, the most -9.90 ps at amb_data[91] setup
   SDC CHECK FAIL: hiz_slice func ss: 221 port slacks differ by more than 1 ps, the most -10.03 ps at amb_data[17] setup
   SDC CHECK FAIL: hiz_slice func tt: 221 port slacks differ by more than 1 ps, the most -10.21 ps at amb_data[28] setup

Not checked
-----------

- Other timers than OpenSTA, and whether they read a reference pin given on
  both lines of a budget as OpenSTA does.
- The sign-off's own reading, which leaves the macros out of the mean clock
  arrival, so it may resolve other registers than OpenSTA alone.
- The slice's shift mode times no register path in OpenSTA, because the
  rising clock edge does not pass the entry clock gate with ``scan_en`` and
  ``test_mode`` at 1. Its budgets count from the clock's edge in the
  constraints and the hand-off alike. This was seen, not investigated.
- A session with all three corners resolves one register by itself, but it
  read the slice's shift mode 0.69 ps apart from a session of FF alone, and it
  is not the sign-off's reading, so it was not used.

One SDC a corner (``handoff-sdc-2``)
------------------------------------

The failing case has no answer with one SDC a mode, since the two registers
that the constraints resolve for ``axi_clk`` lie apart at every corner.
``scripts/handoff_sdc.py`` now writes one SDC for each level, mode and corner,
each with the register resolved at its corner, and ``sdc_check.py`` reads the
one of its corner. Run ``handoff-sdc-2`` wrote the top's functional SDCs again
from the hand-off files of ``handoff-sdc-1`` and checked them:

.. code-block:: text

   level        mode   corner  setup flow  hand-off   diff  hold flow  hand-off   diff
   hiz_cluster  func   ss          41.65     41.65   0.00      18.74     18.74   0.00
   hiz_cluster  func   tt         190.95    190.95   0.00      13.51     13.51   0.00
   hiz_cluster  func   ff         256.06    256.06   0.00       6.99      6.99   0.00
   hiz_cluster  func   ss/tt/ff  1,530 ports, largest difference +0.00 ps, 0 over
   SDC CHECK PASS

The other levels and modes were not run again in this form; ``make handoff``
on the release layouts runs all of them.
