Quadrille-HIZ integration notes
===============================

``hiz_cluster`` is delivered as a hard block of about 300 x 225 um in ASAP7,
with its signal routing up to M7 and its supply mesh on M8 and M9. It contains
four placed copies of the hardened partition ``hiz_slice``. Ports, formats and
the register map are given in *Quadrille-HIZ interface*, and the design in
*Quadrille-HIZ specification*.

Clocks
------

``clk`` is the 900 MHz core clock. ``s_axi_aclk`` must be ``clk`` divided by
two from the same source, with its rising edges aligned to every other rising
edge of ``clk``, because every path between the two clocks is timed as
synchronous with one core period. The skew between the two clock pins is part
of the integrator's clock budget. In scan shift both clocks run at 100 MHz.

Resets and partners
-------------------

Both resets are synchronous and active low. ``rst_n`` resets the core domain
and must also reset the L2 port's partner and the RMW unit, so that no fill,
completion or credit for a request made before the reset arrives after it. A
reset loses the cluster's dirty metadata, so the metadata in L2 must be brought
back to a state that describes the surface (for example the cleared surface)
together with the reset. ``s_axi_aresetn`` resets only the register slave and
may be used alone.

Floorplan and pins
------------------

The slices stand in a row along the north edge, and the top's strip, with the
crossbar, the backing store and the I/O registers, lies south of them.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - quad input, AXI4-Lite, clocks, resets, scan and test
   * - East
     - results, ambiguous quads and their credits, completions
   * - South
     - L2 request and fill channels
   * - North
     - none

The quad input and the outputs are registered at the edge of the block, so the
neighbouring units see one register and the external delays of the interface
tables. The supply is taken from bumps at 50 um pitch on each rail onto the M8
and M9 mesh.

Hardened slice
--------------

``hiz_slice`` is hardened once and placed four times, all in the same
orientation, as ``u_slice0`` to ``u_slice3`` from west to east. Its views are
the abstract (LEF), a timing model for each corner, the GDS and the routed
netlist, and its RTL stays in the top's design for simulation. All 562 signal
pins are on its south edge, its routing stops at M6, and its supply pins are
its M6 straps, which the top's M7 straps join. Each slice port is driven or
captured by a top register within 60 um of the pin. Inside, each slice holds
five ``fakeregfile_128x64`` macros behind the wrapper ``hiz_regfile`` and its
own entry clock gate, and the top holds four ``fakeram_256x128`` macros behind
``hiz_ram``. Every macro stands upright. The SRAM power figures are estimates
from an abstract model.

Scan
----

``scan_en`` and ``test_mode`` are 0 in functional mode and 1 in shift. While
``test_mode`` is 1 every macro wrapper returns its registered write data, and
while ``scan_en`` is 1 every clock gate is open. The 42 chains are mapped as in
*Quadrille-HIZ interface*, section Scan: 8 for each slice and 10 for the top,
whose first chain holds the ``axi_clk`` flops behind a lockup latch. On the
frozen layouts a slice chain holds 685 or 686 flops and a top chain 657 or 658
(``runs/layout-4.rst``).

Software
--------

- After a core reset, software waits for ``STATUS.ready``, then writes
  ``L2_BASE`` and the draw-state banks before the first quad is sent.
- The two banks are used in turn. Software writes a bank only while its busy
  flag in ``STATUS`` is clear, and the rasterizer sends no quad naming that bank
  until the write has been answered. Quads of the other bank go on meanwhile.
- A flush is requested by writing 1 to ``CTRL.flush`` and is complete when
  ``STATUS.flush_done`` is set. The RMW unit must keep returning completions
  until then, because the walk waits for every pending tile. A flush is needed
  before ``L2_BASE`` changes and before another unit reads the metadata in L2.
- ``ERROR`` flags a completion with no entry, a fill with no read outstanding
  and an excess credit, each a fault of a partner. The bits are sticky and
  cleared by writing 1, and ``ERR_CPL``, ``ERR_FILL`` and ``ERR_CREDIT`` count
  the events. The cluster drops the stray message and goes on.
- ``CTRL.gating_disable`` holds every clock gate open. It is meant for debug
  and costs power.
