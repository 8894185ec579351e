Flat timing on the frozen layouts
=================================

Runs ``flat-timing-2`` and ``flat-timing-3`` are ``make flat-timing`` on the
routed levels of ``layout-slice-4`` and ``layout-cluster-4`` (commit
``3c2baaa``): each level's final netlist, the top's SPEF and the slice's SPEF
once for each of ``u_slice0`` to ``u_slice3``, the top's functional
constraints, propagated clocks, one corner a session in OpenSTA. A corner took
5 to 9 minutes on a loaded machine.

First run, with the script of ``flat-timing-1``
-----------------------------------------------

================  =========  =========
Figure            SS         FF
================  =========  =========
Setup slack (ns)  +0.009     +0.268
Hold slack (ns)   -0.067     -0.010
================  =========  =========

Every failing path starts at a top-level input (``rst_n`` into the
``axi_clk`` registers at SS, ``quad_in_data`` into the input registers at FF):

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_axi_slave.s_axi_arready$_SDFFE_PP0P_
     500.886   u_slice0/u_service.bs_req_data[63]$_DFFE_PP_/CLK
     500.886   v input external delay
     688.122 ^ u_axi_slave.s_axi_arready$_SDFFE_PP0P_/CLK
     -66.824   slack (VIOLATED)

The port budgets count from the mean clock arrival at the registers, and the
top's constraints take that reference by the sign-off command's helper. In the
flat netlist the mean takes in the slices' 21,900 registers behind their entry
gates, so the reference moved to a register inside ``u_slice0`` (500.9 ps),
while the top's own ``axi_clk`` registers sit at 688 ps, where the tree builder
balanced them against the slices' timing views. In the top's own view the same
ports keep their budgets (the top's whole sign-off judges them). The flat view
is for the paths between the levels, which a view of either level alone cannot
time.

The 113 drivers without parasitics (122 on the earlier layouts) were listed
and examined: 96 are the data macros' read bits 58 to 63, which the 58-bit
metadata word leaves unread, and 17 are carry outputs of full adders with no
load. None has a load, so none has a wire to extract.

The script as changed
---------------------

``scripts/flat_timing.tcl`` now judges the paths between registers, reports
the worst paths from and to the top's ports beside them, and lists every driver
without parasitics. It fails when a driver with a load has no parasitics, when
a listed driver cannot be found, or when fewer than all the listed drivers are
read.

================================  =========  =========
Figure (``flat-timing-3``)        SS         FF
================================  =========  =========
Setup slack between registers     +0.009     +0.447
Hold slack between registers      +0.029     +0.011
Setup slack at the top's ports    +0.025     +0.268
Hold slack at the top's ports     -0.067     -0.010
Drivers without parasitics        113, none with a load
================================  =========  =========

The changed script was seen to fail on a bad input: with the top's constraints
and an added hold uncertainty of 100 ps at SS it stopped with exit 1 on
``hold -0.063 ns between registers``.

Not done here: the port paths in the flat view are reported, not judged, and
the check depends on the top's sign-off for them.
