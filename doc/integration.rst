Quadrille-HIZ integration notes
===============================

``hiz_cluster`` is delivered as a hard block with a 299.376 x 251.910 um die in
ASAP7. Its signal routing goes up to M7, and its supply mesh on M8 and M9
carries no signals. It contains four placed copies of the hardened partition
``hiz_slice``. Ports, formats and the register map are given in
*Quadrille-HIZ interface*, and the design in *Quadrille-HIZ specification*.
The figures below are taken from the routed layouts of release 1.5 (slice GDS
``66ae6bc3``, top GDS ``9501d2ce``) and from the sign-off runs on them
(``make-signoff-9``, ``record-cluster-9``), except where another run is
named. The clock balance by corner quoted under Insertion delay is release
1.1's (``clock-latency-5``); on these layouts ``clock-latency-10`` gives the
top's ``clk`` registers 1.1 ps after and 2.4 and 3.5 ps before the slices'
registers and the ``axi_clk`` registers 11.5, 6.7 and 1.5 ps before them at
SS, TT and FF.

Clocks
------

``clk`` is the 900 MHz core clock (1.111 ns). ``s_axi_aclk`` carries
``axi_clk`` (2.222 ns), which must be ``clk`` divided by two from the same
source, with its rising edges aligned to every other rising edge of ``clk``.
The constraints time every path between the two clocks as synchronous with one
core period, so the skew between the two clock pins is part of the
integrator's clock budget. In scan shift both clocks run at 100 MHz, in phase.
The block's constraints hold 27 ps of setup and 8 ps of hold uncertainty and
5% early and late derates on cells and wires.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 22 36

   * - Port
     - Edge
     - Layer
     - Pin centre (um)
     - Feeds
   * - ``clk``
     - south
     - M5
     - x = 149.676, y = 0
     - the ungated branch, and the root gate (placed at 148.230, 105.030),
       which drives the trunk to the four slice clock pins and the top's gated
       register trees
   * - ``s_axi_aclk``
     - west
     - M4
     - x = 0, y = 61.740
     - the AXI4-Lite slave and the ``axi_clk`` side of the crossings

The pin centres and the root gate's place are read from the routed top's DEF.
Each slice takes its clock on M5 near the middle of its south edge, 35.148 um
from its west edge.

Insertion delay
~~~~~~~~~~~~~~~

Latencies are in ps from the clock port, midway between the early and the late
arrival, which with the symmetric derates is the nominal delay. A range gives
the earliest and the latest register of the group.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock path
     - SS
     - TT
     - FF
   * - ``clk`` to the top's 6,489 registers, mean
     - 321.4
     - 250.6
     - 214.3
   * - ``clk`` to the top's registers, range
     - 295.5 to 336.8
     - 228.1 to 263.8
     - 191.6 to 226.5
   * - ``s_axi_aclk`` to the top's 90 ``axi_clk`` registers, mean
     - 328.5
     - 255.5
     - 218.8
   * - ``s_axi_aclk`` to the ``axi_clk`` registers, range
     - 326.3 to 330.5
     - 253.3 to 257.4
     - 216.3 to 221.1
   * - ``clk`` to the four slice clock pins
     - 159.0 to 162.3
     - 126.0 to 129.3
     - 109.0 to 112.3
   * - Slice clock pin to the slice's 5,481 registers, mean
     - 163.4
     - 124.8
     - 104.0
   * - Slice clock pin to the slice's registers, range
     - 154.0 to 178.7
     - 115.7 to 140.1
     - 94.4 to 120.0
   * - ``clk`` to the slices' registers, mean
     - 324.0
     - 252.4
     - 214.6

The top's rows and the slice clock pins were measured by ``make
clock-latency`` (run ``clock-latency-5``, ``scripts/clock_latency.tcl``) in
OpenSTA (``CORNER`` slow, typical and fast) on the routed top's netlist and
parasitics, with the slices by their timing views of the same corner, the
functional constraints and propagated clocks. The constraints'
``BUFx4_ASAP7_75t_R`` drives the clock ports too. The routed layouts have one
extraction, which serves all three corners. The slice's rows behind its pin are
the abstract stage's register latencies without derates, as written beside the
views, and the last row adds their mean to the mean of the four pins. The flow
balances the top's ``clk`` registers to the slices' registers at SS and FF
together, and again on the extracted wires of the routed layout: on average
they take the clock 2.6, 1.8 and 0.3 ps before the slices' registers at SS,
TT and FF. The ``axi_clk`` registers are balanced to the ``clk`` registers that
they meet and come 4.5, 3.1 and 4.2 ps after the slices' registers. The
sign-off's own clock measure in ``record-cluster-3`` gives means of 345.4,
263.3 and 221.7 ps for ``clk`` and 340.7, 263.9 and 225.2 ps for ``axi_clk`` at
SS, TT and FF.

Resets
------

Both resets are synchronous and active low, so both clocks must run while they
are held. ``rst_n`` is timed against ``clk`` and ``s_axi_aresetn`` against
``axi_clk``, with the port budgets below. ``rst_n`` resets the core domain and
must also reset the L2 port's partner and the RMW unit, so that no fill,
completion or credit for a request made before the reset arrives after it. A
reset loses the cluster's dirty metadata, so the metadata in L2 must be brought
back to a state that describes the surface (for example the cleared surface)
together with the reset. ``s_axi_aresetn`` resets only the register slave and
may be used alone. The behaviour of each port during a reset is given in
*Quadrille-HIZ interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 16 44 24

   * - Reset
     - Held low
     - First legal access
     - Bench run
   * - ``rst_n``
     - at least 4 ``clk`` cycles
     - Completions, credits and fills are taken from the second rising edge
       that samples ``rst_n`` high. The AXI4-Lite slave takes accesses once
       the core domain has left reset, without waiting for the clears. Quads
       are taken once ``quad_in_ready`` rises at the end of the post-reset
       clears (``STATUS.ready``), about 261 clocks after ``rst_n`` rises in
       the bench
     - ``core_reset`` (reset of 4 and 8 clocks in mid-traffic, an ``ID`` read
       in the first clock after it), ``reset_start`` (a bundle in the first
       clock with ``quad_in_ready`` high)
   * - ``s_axi_aresetn``
     - at least 2 ``s_axi_aclk`` cycles
     - An access offered in the first cycle after the reset waits for the
       slave's readies and completes normally. The core domain is not
       affected
     - ``axi_reset`` (the reset during a write and during a read, and a read
       in the first cycle after it)

An AXI4-Lite access cut by ``rst_n`` is answered with SLVERR, and one cut by
``s_axi_aresetn`` gets no response. The three runs pass in
``signoff-cluster-full-2`` on the RTL and on the synthesized and routed
netlists, and the 261 clocks are printed by its ``core_reset`` and
``reset_start`` runs.

Floorplan and pins
------------------

The slices stand in a row along the north edge, 2.16 um apart, and the top's
strip, with the crossbar, the backing store and the I/O registers, lies south
of them. Every signal pin on the west and east edges lies within the strip,
between 0.78 and 106.86 um from the south edge, and the slices start at
108 um.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Pins
     - Layer
     - Content
   * - West
     - 650
     - M4
     - quad input (453), AXI4-Lite with ``s_axi_aclk`` and ``s_axi_aresetn``
       (108), ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and
       ``scan_out`` (86)
   * - East
     - 621
     - M4
     - results (68), ambiguous quads and their credits (456), completions (97)
   * - South
     - 261
     - M5
     - L2 request and fill channels (260), ``clk``
   * - North
     - 0
     -
     - none

The counts are read from the routed top's DEF. The quad input and the outputs
are registered at the edge of the block, so the neighbouring units see one
register and the external delays of the port budgets.

Hardened slice
--------------

``hiz_slice`` is hardened once and placed four times, all in the same
orientation (R0), as ``u_slice0`` to ``u_slice3`` from west to east. Its
abstract is 72.144 x 141.750 um. Its views are the abstract (LEF), a timing
model for each corner (slow, typical, fast), the GDS and the routed netlist,
and its RTL stays in the top's design for simulation. All 562 signal pins are on
its south edge, its routing stops at M6, and its supply pins are its M6 straps,
which the top's M7 straps join. Each slice port is driven or captured by a top
register within 60 um of the pin. Inside, each slice holds five
``fakeregfile_128x64`` macros behind the wrapper ``hiz_regfile`` and its own
entry clock gate, and the top holds four ``fakeram_256x128`` macros behind
``hiz_ram``. Every macro stands upright.

Port budgets
------------

Each budget is the external delay outside the block, counted from the mean
clock arrival at the port registers, with a minimum of 0 ns. Inputs are driven
by a ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF. The shift mode keeps the
same budgets at its 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 16

   * - Ports
     - Edge
     - Clock
     - Budget (ns)
   * - ``quad_in_valid``, ``quad_in_data``, ``quad_in_ready``
     - west
     - ``clk``
     - 0.45
   * - ``result_valid``, ``result_data``
     - east
     - ``clk``
     - 0.56
   * - ``amb_valid``, ``amb_data``, ``amb_credit``
     - east
     - ``clk``
     - 0.50
   * - ``cpl_valid``, ``cpl_data``
     - east
     - ``clk``
     - 0.45
   * - ``l2_req_*``, ``l2_fill_*``
     - south
     - ``clk``
     - 0.61
   * - ``s_axi_*`` and ``s_axi_aresetn``
     - west
     - ``axi_clk``
     - 0.89
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - ``clk``
     - 0.45

A neighbour whose registers take the clock earlier or later than the cluster's
port registers gains or loses that difference from its budget. In
``record-cluster-3`` the 1,714 ``clk`` port registers lie within 15.8, 12.3
and 11.8 ps of their mean at SS, TT and FF (the sign-off allows 55.5 ps), and
the 89 ``axi_clk`` port registers within 3.6, 3.2 and 3.2 ps. In flat
timing (``flat-timing-17``, in ``make-signoff-9``) the port paths meet setup
by 0.175 ns and hold by 0.017 ns at SS, and setup by 0.245 ns and hold by
0.006 ns at FF.
The hand-off's constraints give each corner's reference register by name, one
SDC for each mode and corner, since the register nearest the mean differs
between corners.

Every signal port of the slice has a budget of 0.45 ns on inputs and outputs,
minimum 0, counted from the slice's mean register arrival. ``clk_enable`` has
the same budget but is checked against the entry gate's own clock pin. The
budget is derived in *Quadrille-HIZ specification*, section Targets and
budgets. In ``record-slice-3`` the slice's 1,319 port registers lie within
25.2 ps of their mean at SS.

Scan
----

``scan_en`` and ``test_mode`` are 0 in functional mode and 1 in shift. While
``test_mode`` is 1 every macro wrapper returns its registered write data, and
while ``scan_en`` is 1 every clock gate is open. ``scan_in`` and ``scan_out``
are 43 bits wide. ``scan_in[8s + c]`` and ``scan_out[8s + c]`` are chain c of
slice s, and bits 42 to 32 are the top's own chains.

.. list-table::
   :header-rows: 1
   :widths: 28 18 16 38

   * - Chains
     - Bits
     - Flops each
     - Notes
   * - Slice s, chains 0 to 6
     - 8s to 8s + 6
     - 685
     - shift out inverted
   * - Slice s, chain 7
     - 8s + 7
     - 686
     -
   * - Top, chain 0
     - 32
     - 657
     - holds the ``axi_clk`` flops behind a lockup latch, shifts out inverted
   * - Top, chains 1 to 9
     - 33 to 41
     - 658
     -

The chains hold 28,503 flops, 5,481 in each slice and 6,579 in the top, so
686 shift clocks load the longest. The lengths and inversions are those that
``scripts/scan_trace.py`` traces on the routed netlists, and the same as the
flow's stitching reports. The scan shift simulation ``scan-shift-4`` shifted
every chain of both levels on these netlists, with both resets held inactive,
and measured the same lengths and inversions. The constraints time the
functional mode and shift. Capture, with ``scan_en`` at 0 and ``test_mode`` at
1, has no constraints of its own.

Supplies and bumps
------------------

The block has one supply domain with the rails ``VDD`` and ``VSS``, and its
supply pins are the M9 straps of the mesh.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Level
     - Layers
     - Grid
   * - Both
     - M1, M2
     - rails along the cell rows
   * - Both
     - M5, M6
     - straps at 5.4 um, with the slice's M6 straps as its supply pins
   * - Slice
     - M5
     - straps at 1.35 um over each register file, crossing its M4 supply bars
   * - Top
     - M5
     - straps at 2.7 um over each backing-store memory
   * - Top
     - M7
     - straps at 10.8 um, joined to the slices' M6 pins
   * - Top
     - M8, M9
     - mesh of 1.6 um straps at a 6.25 um pitch, with no signals

Bumps stand at a 50 um pitch on each rail, with the ``VSS`` bumps half a pitch
off the ``VDD`` bumps in both directions. Each 16 um pad lands on the two or
three M9 straps of its rail under it. The IR sources are written by
``scripts/bump_sources.py`` from the routed top's DEF (``make bump-sources``)
into ``signoff/hiz_cluster.bumps.toml``, and the IR figures hold for this
pattern.

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 24 34

   * - Rail
     - Bumps
     - Columns x rows
     - First bump (um)
     - Spacing
   * - ``VDD``
     - 30
     - 6 x 5
     - (6.76, 25.0)
     - 50 um in x and y
   * - ``VSS``
     - 24
     - 6 x 4
     - (29.16, 50.0)
     - 50 um in x and y

The static IR-drop limit of 3% at 1.25 times the full-load power gives 2.4% at
the workload's own power, which the specification splits into 1.8% for the top
and 0.6% for a slice (*Quadrille-HIZ specification*, section Power grid and IR
drop).

.. list-table::
   :header-rows: 1
   :widths: 20 16 36 28

   * - Level
     - Limit
     - Measured
     - Run
   * - Top, with the slices' current
     - 1.8%
     - 1.30% on ``VDD``, 1.25% on ``VSS``
     - ``make-signoff-9``
   * - Slice
     - 0.6%
     - 0.33% on ``VDD``, 0.30% on ``VSS``
     - ``make-signoff-9``
   * - Both, at 1.25 times the full-load power
     - 3%
     - 2.03% on ``VDD``, 1.94% on ``VSS``
     - ``summary-figures-7``

The top's worst points lie where its M7 straps join the supply pins of the
westmost slice.

Registers and software
----------------------

The register slave is AXI4-Lite on ``s_axi_aclk``. Its addresses are 12-bit
byte addresses whose bits 1:0 are ignored. The fields, reset values and
access rules are given in *Quadrille-HIZ interface*, section Register map.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Offset
     - Register
     - Use
   * - 0x000
     - ``ID``
     - identification, 0x4849_5A01
   * - 0x004
     - ``CTRL``
     - flush request, clock-gating disable
   * - 0x008
     - ``STATUS``
     - flush done and busy, ready, idle, bank busy flags
   * - 0x00C
     - ``ERROR``
     - sticky partner faults, write 1 to clear
   * - 0x010
     - ``L2_BASE``
     - base byte address of the metadata in L2
   * - 0x014 to 0x01C
     - ``ERR_CPL``, ``ERR_FILL``, ``ERR_CREDIT``
     - counts of dropped completions, fills and credits
   * - 0x040, 0x060
     - ``BANK0``, ``BANK1``
     - five draw-state words each
   * - 0x100 + 0x10s
     - ``ACCEPTED``, ``REJECTED``, ``AMBIGUOUS``, ``MISSES``
     - result and miss counters of slice s

Software keeps to these rules.

- After a core reset, software waits for ``STATUS.ready``, then writes
  ``L2_BASE`` and the draw-state banks before the first quad is sent.
- The two banks are used in turn. Software writes a bank only while its busy
  flag in ``STATUS`` is clear, and the rasterizer sends no quad naming that bank
  until the write has been answered. Quads of the other bank go on meanwhile.
  A write to a bank whose flag is set is still made, and the verdicts of the
  quads in flight that name that bank are then undefined.
- A flush is requested by writing 1 to ``CTRL.flush`` and is complete when
  ``STATUS.flush_done`` is set. The RMW unit must keep returning completions
  until then, because the walk waits for every pending tile. A flush is needed
  before ``L2_BASE`` changes and before another unit reads the metadata in L2.
- ``ERROR`` flags a completion with no entry, a fill with no read outstanding
  and an excess credit, each a fault of a partner. The bits are sticky and
  cleared by writing 1, and ``ERR_CPL``, ``ERR_FILL`` and ``ERR_CREDIT`` count
  the events. The cluster drops the stray message and goes on.
- ``CTRL.gating_disable`` holds the root gate and the slices' entry gates open.
  It is meant for debug and costs power.

Crosstalk
---------

The sign-off's timing has no crosstalk or noise check, and the layout leaves
the layout tool's noise cures off. What switching neighbours do to delay was
measured with the layout tool's coupled reading, on the routed and extracted
levels with the coupling capacitances of their parasitics, one corner a
session (``make crosstalk``, runs ``crosstalk-1`` to ``crosstalk-7``). The
top's ECO stage repairs the ends that this reading puts more than 50 ps under
zero in setup or 20 ps in hold. On release 1.5 every level still misses in
that reading (``crosstalk-7``: the top -0.088 ns of setup at SS and -0.020
and -0.020 ns of hold at SS and FF, the slice -0.122, -0.032 and -0.035 ns):
late edges on the top's nets over the slices and memories and into their
pins come 81 and 45 ps later at SS at the median (``crosstalk-1``), and the
slice's own nets lose up to 177 ps. Three protections were tried and none was kept
(``runs/crosstalk-2.rst``). An integrator who times the cluster with
crosstalk must expect these losses. The nets to keep clear are:

- the top's wires over the slices (M7, above the slices' own routing) and
  into the slices' south-edge pins;
- the nets into the backing store's memories, and in the slice into its
  register files, whose hold falls at FF in the coupled reading;
- the top's input and output port nets at the west and east edges, which
  the neighbouring blocks' wires run beside.

Not analysed: the height of glitches that switching neighbours put on quiet
nets (resets, enables, the memories' inputs), since no tool here computes
it; the typical corner; and crosstalk inside a slice as seen from the top,
which reads the slice by its timing views.

Known limitations
-----------------

- The quad inputs hold with the least slack at every corner
  (``quad_in_data`` to ``u_crossbar.i0_quad``, +0.0215, +0.0108 and
  +0.0025 ns at SS, TT and FF in ``record-cluster-3``). A neighbour whose
  ``clk`` registers take the clock later than the cluster's port registers
  must keep that difference of hold on these ports.
- The memories are the kit's ``fakeram_256x128`` and ``fakeregfile_128x64``.
  They have a typical timing view only, so they carry a 10% derate at every
  corner, and their power figures (1.2 mW for each register file and 2.4 mW for
  each memory at full rate) are estimates from an abstract model.
- The sign-off's bench cannot see faults that only keep a clock gate open,
  because the clock-gate check names signals inside the design and runs only
  in the project's own bench (``make bench``).
