Quadrille-HIZ interface
=======================

The cluster ``hiz_cluster`` takes quads from the rasterizer and register
accesses on its west edge, sends results to shader launch and ambiguous quads to
the RMW unit on its east edge, where it also takes completions and credits, and
exchanges tile metadata with L2 on its south edge. Inside it, four copies of the
partition ``hiz_slice`` exchange quads, results, backing-store messages and
draw state with the top. The behaviour behind these ports is given in
*Quadrille-HIZ specification*.

Every signal is synchronous to the rising edge of ``clk``, except the AXI4-Lite
signals, which are synchronous to ``s_axi_aclk``. Valid, ready and credit
signals are active high, and a data bus is meaningful only while its valid is
high. Lane i of a multi-lane bus occupies bits ``[W*i + W-1 : W*i]`` for a lane
width W.

Top-level ports
---------------

The external delay is the budget outside the cluster, counted from the mean
clock arrival at the port registers, and applies to inputs and outputs of the
interface alike.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 8 10 44

   * - Port
     - Dir
     - Width
     - Edge
     - Delay (ns)
     - Function
   * - ``clk``
     - in
     - 1
     - south
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     -
     - core reset, active low, synchronous
   * - ``quad_in_valid``
     - in
     - 4
     - west
     - 0.45
     - one bit per lane
   * - ``quad_in_ready``
     - out
     - 1
     - west
     - 0.45
     - the cluster takes a bundle
   * - ``quad_in_data``
     - in
     - 448
     - west
     - 0.45
     - four quads, 112 bits a lane
   * - ``result_valid``
     - out
     - 4
     - east
     - 0.56
     - one result on lane s (lane = slice)
   * - ``result_data``
     - out
     - 64
     - east
     - 0.56
     - four results, 16 bits a lane
   * - ``amb_valid``
     - out
     - 4
     - east
     - 0.50
     - one ambiguous quad on lane s (lane = slice)
   * - ``amb_data``
     - out
     - 448
     - east
     - 0.50
     - four ambiguous quads, 112 bits a lane
   * - ``amb_credit``
     - in
     - 4
     - east
     - 0.50
     - one credit returned on lane s per clock high
   * - ``cpl_valid``
     - in
     - 1
     - east
     - 0.45
     - one completion
   * - ``cpl_data``
     - in
     - 96
     - east
     - 0.45
     - completion
   * - ``l2_req_valid``
     - out
     - 1
     - south
     - 0.61
     - request beat offered
   * - ``l2_req_ready``
     - in
     - 1
     - south
     - 0.61
     - L2 takes the beat
   * - ``l2_req_data``
     - out
     - 128
     - south
     - 0.61
     - header or write data beat
   * - ``l2_fill_valid``
     - in
     - 1
     - south
     - 0.61
     - fill beat offered
   * - ``l2_fill_ready``
     - out
     - 1
     - south
     - 0.61
     - the cluster takes the fill
   * - ``l2_fill_data``
     - in
     - 128
     - south
     - 0.61
     - fill beat
   * - ``s_axi_aclk``
     - in
     - 1
     - west
     -
     - AXI clock, ``clk`` divided by two, rising edges aligned
   * - ``s_axi_aresetn``
     - in
     - 1
     - west
     -
     - AXI reset, active low, synchronous to ``s_axi_aclk``
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - west
     - 0.89
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - west
     - 0.89
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - west
     - 0.89
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - west
     - 0.89
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - west
     - 0.89
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - west
     -
     - macro bypass, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 43, 43
     - west
     -
     - scan chains (see Scan)

Message formats
---------------

Quad
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - [9:0]
     - ``tag``
     - returned in the result
   * - [21:10]
     - ``qx``
     - quad x, ``tx = qx[11:2]``
   * - [33:22]
     - ``qy``
     - quad y, ``ty = qy[11:2]``
   * - [37:34]
     - ``mask``
     - coverage, never 0
   * - [65:38]
     - ``z0``
     - anchor depth, unsigned 24.4
   * - [85:66]
     - ``dzdx``
     - signed, 4 fraction bits
   * - [105:86]
     - ``dzdy``
     - signed, 4 fraction bits
   * - [106]
     - ``back_facing``
     - selects the back stencil state
   * - [107]
     - ``bank``
     - draw-state bank
   * - [111:108]
     - ``slope_exp``
     - slope exponent

Tile metadata
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - [23:0]
     - ``zmin``
     - lower depth bound
   * - [47:24]
     - ``zmax``
     - upper depth bound
   * - [48]
     - ``plane``
     - plane-compressed
   * - [49]
     - ``const_stencil``
     - every stencil value equals ``stencil``
   * - [57:50]
     - ``stencil``
     - common stencil value

Result
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - [9:0]
     - ``tag``
     - the quad's tag
   * - [11:10]
     - ``verdict``
     - 1 accept, 2 reject, 3 ambiguous (0 is never sent)
   * - [15:12]
     - ``shade_mask``
     - the coverage mask for accept, 0 otherwise

Completion
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - [9:0]
     - ``tx``
     - tile x
   * - [19:10]
     - ``ty``
     - tile y
   * - [77:20]
     - ``meta``
     - the tile's metadata after the ambiguous quad
   * - [95:78]
     - reserved
     - sent as 0, ignored

L2 beats
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Header beat
   * - [1:0]
     - ``kind``
     - 2'b01 read, 2'b10 write
   * - [2]
     - even half
     - the even tile (``tx[0]`` = 0) is included
   * - [3]
     - odd half
     - the odd tile is included
   * - [31:4]
     - zero
     -
   * - [63:32]
     - address
     - byte address ``L2_BASE + pair_key * 16``, modulo 2^32
   * - [127:64]
     - zero
     -

The pair key is ``{ty[9:0], tx[9:1]}``. A read header always has both half bits
set and asks for the whole pair. A write data beat and a fill beat carry the
even tile's metadata in [57:0] and the odd tile's in [115:58]. In a write data
beat, bits [127:116] and a half whose mask bit is 0 are sent as zero. In a fill
beat, bits [127:116] are ignored.

Top-level protocols
-------------------

Quad input
~~~~~~~~~~

A bundle is taken at a rising edge at which ``quad_in_ready`` is high, ``rst_n``
is high and at least one ``quad_in_valid`` bit is set. Every lane whose valid bit
is set is taken with the bundle, and the other lanes are ignored. A lane's quad
may be for any slice. ``quad_in_ready`` is driven from a register and does not
depend on ``quad_in_valid``, so the cluster places no rule on the source while
it is low.

``quad_in_ready`` is high when the previous bundle will have left I0 by the next
edge, so with every slice ready and the four quads of each bundle in four
different slices it is high in every clock. It is low during a core reset,
until the post-reset clears end (``STATUS.ready``), and from a flush request
until ``STATUS.flush_done``.

Results
~~~~~~~

Every quad taken gets exactly one result, on the lane of the slice that owns its
tile (``{ty[0], tx[0]}``), unless a core reset discards it. ``result_valid[s]``
is high for one clock per result and has no back-pressure. Results on one lane
appear in the order in which their quads were taken, and within a bundle in lane
order. Results on different lanes are not ordered. A hit's result appears within
12 clocks of the edge that took its quad, as counted in the specification,
section Hit latency.

Ambiguous quads and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ambiguous quad appears on ``amb_data`` lane s, unchanged from the input, with
``amb_valid[s]`` high for one clock, in the same clock as its result (verdict
ambiguous) on result lane s. The output has no ready. The cluster holds 16
credits per lane after reset and sends a quad only with a credit. Each clock in
which ``amb_credit[s]`` is high returns one credit. A credit that arrives in a
clock in which the cluster holds all 16 credits of its lane (a quad leaving in
that clock is not yet counted) is dropped, counted in ``ERR_CREDIT`` and flagged
in ``ERROR[2]``.

Completions
~~~~~~~~~~~

``cpl_valid`` is high for one clock per completion, at most one per clock, with
no back-pressure. A completion whose tile has no pending entry with outstanding
operations is dropped, counted in ``ERR_CPL`` and flagged in ``ERROR[0]``.

L2 port
~~~~~~~

A beat transfers on ``l2_req`` at an edge at which ``l2_req_valid`` and
``l2_req_ready`` are both high. The cluster holds a beat's valid and data until
it transfers. A read is one header beat. A write is a header beat followed by
its data beat, which is the next beat on the channel and is offered from the
clock after the header transfers. L2 may hold ``l2_req_ready`` low for as long
as it needs. Writes have no response.

A fill transfers at an edge at which ``l2_fill_valid`` and ``l2_fill_ready`` are
both high, and the L2 partner holds the fill until then. ``l2_fill_ready`` is
high except during a core reset (Resets), so a fill is taken at the first edge
at which it is offered, whatever happens on ``l2_req``. The cluster has at most
four reads outstanding, and each fill answers the oldest one. A fill that arrives with no read outstanding is dropped, counted in
``ERR_FILL`` and flagged in ``ERROR[1]``.

AXI4-Lite
~~~~~~~~~

The slave follows AXI4-Lite without the protection signals. Addresses are byte
addresses, and bits [1:0] are ignored. The slave serves one access at a time and
takes a write's address and data in the same clock. The slave chooses at an
``s_axi_aclk`` edge at which it is free and raises the chosen channel's ready for
the next edge. When a write (both ``s_axi_awvalid`` and ``s_axi_wvalid``) and a
read both wait at that edge, the write is chosen. Accesses take effect in the
order in which they are taken, and a read returns the register's value after
every earlier write. Each access takes effect, and a read samples its register,
in one core clock between the edge that takes it and its response.

``s_axi_wstrb`` is honoured. A byte whose strobe is 0 keeps its value, and a
command or write-one-to-clear bit acts only when its byte's strobe is set. Each
write takes effect exactly once in the core domain. The write response is given
after the write has taken effect and, for a draw-state word, after its ``cfg_``
transfer has reached every slice. No register has a read side effect. Responses
are OKAY (2'b00), except SLVERR (2'b10) for an access cut by a core reset.

Register map
------------

Unmapped addresses read as 0, ignore writes and answer OKAY. Read-only registers
ignore writes. Undefined bits read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 16 44

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4849_5A01
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``flush``: writing 1 requests a flush, reads 0. [1]
       ``gating_disable``: 1 holds the root gate and the slices' entry gates
       open; the slices' unit gates follow their own enables
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``flush_done``, [1] ``flush_busy``, [2] ``ready``, [3] ``idle``,
       [4] ``bank0_busy``, [5] ``bank1_busy``
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0
     - [0] completion with no entry, [1] fill with no read outstanding,
       [2] excess credit
   * - 0x010
     - ``L2_BASE``
     - RW
     - 0
     - [31:0] base byte address of the metadata in L2
   * - 0x014
     - ``ERR_CPL``
     - RO
     - 0
     - count of dropped completions
   * - 0x018
     - ``ERR_FILL``
     - RO
     - 0
     - count of dropped fills
   * - 0x01C
     - ``ERR_CREDIT``
     - RO
     - 0
     - count of dropped credits
   * - 0x040 + 4w
     - ``BANK0`` word w
     - RW
     - 0
     - draw-state word w of bank 0, w = 0 to 4
   * - 0x060 + 4w
     - ``BANK1`` word w
     - RW
     - 0
     - draw-state word w of bank 1, w = 0 to 4
   * - 0x100 + 0x10s
     - ``ACCEPTED`` of slice s
     - RO
     - 0
     - results with verdict accept on lane s
   * - 0x104 + 0x10s
     - ``REJECTED`` of slice s
     - RO
     - 0
     - results with verdict reject on lane s
   * - 0x108 + 0x10s
     - ``AMBIGUOUS`` of slice s
     - RO
     - 0
     - results with verdict ambiguous on lane s
   * - 0x10C + 0x10s
     - ``MISSES`` of slice s
     - RO
     - 0
     - fill requests taken from slice s

``STATUS.flush_done`` is set when a flush ends and cleared by the next flush
request. ``flush_busy`` is set from the request until ``flush_done``. A flush
request while ``flush_busy`` is set has no effect. ``ready`` is set when the
post-reset clears end. ``idle`` is set while the cluster holds no quad, no slice
is busy, every ambiguous quad has had its completion, the backing store and the
L2 port have no request, and no flush runs. ``bank0_busy`` and ``bank1_busy``
are set while a quad naming that bank is between the edge that took it and the
clock its result leaves.

An ``ERROR`` bit is sticky and cleared by writing 1 to it. An error in the same
clock as the clearing write leaves the bit set. The counters are 32 bits wide,
count every event and wrap. The result counters count a result when it enters
the east output register.

Draw-state words
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Word
     - Content
     - Fields
   * - 0
     - depth
     - [2:0] ``depth_func``, [3] ``depth_test``, [4] ``depth_write``,
       [5] ``stencil_enable``
   * - 1
     - front operations
     - [2:0] ``func``, [5:3] ``fail_op``, [8:6] ``depth_fail_op``,
       [11:9] ``pass_op``, [19:12] ``reference``
   * - 2
     - front masks
     - [7:0] ``read_mask``, [15:8] ``write_mask``
   * - 3
     - back operations
     - as word 1
   * - 4
     - back masks
     - as word 2

Compare functions are coded NEVER 0, LESS 1, EQUAL 2, LEQUAL 3, GREATER 4,
NOTEQUAL 5, GEQUAL 6, ALWAYS 7. Stencil operations are coded KEEP 0, ZERO 1,
REPLACE 2, INCR 3, DECR 4, INVERT 5, INCR_WRAP 6, DECR_WRAP 7.

Slice ports
-----------

Every signal port of the slice lies on its south edge and is registered inside
the slice, except ``clk``, ``clk_enable``, ``rst_n``, ``scan_en``, ``test_mode``
and the scan ports. ``clk_enable`` drives the slice's entry clock gate directly.
Every signal port is driven or captured on the top side by a register within
60 um of its pin. The port budgets are derived in the specification, section
Targets and budgets.

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 61

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``clk_enable``, ``rst_n``
     - in
     - 1 each
     - clock, entry-gate enable, reset (from a top reset register)
   * - ``quad_valid``, ``quad_ready``, ``quad_data``
     - in, out, in
     - 1, 1, 112
     - quads from the crossbar
   * - ``result_valid``, ``result_data``
     - out
     - 1, 16
     - results
   * - ``amb_valid``, ``amb_data``
     - out
     - 1, 112
     - ambiguous quads
   * - ``amb_credit``
     - in
     - 1
     - one credit per clock high
   * - ``cpl_valid``, ``cpl_data``
     - in
     - 1, 96
     - completions, in the top-level format
   * - ``bs_req_valid``, ``bs_req_ready``, ``bs_req_data``
     - out, in, out
     - 1, 1, 79
     - fill requests and evictions to the backing store
   * - ``bs_fill_valid``, ``bs_fill_data``
     - in
     - 1, 78
     - fills from the backing store
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 32
     - draw-state words and the flush command
   * - ``status_busy``, ``status_error``
     - out
     - 1 each
     - busy level, one-clock pulse per dropped completion
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - the slice's 8 scan chains

Slice messages
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Message
     - Bits
     - Field
   * - ``bs_req_data``
     - [0]
     - ``kind``: 0 read (fill request), 1 write (eviction)
   * -
     - [10:1]
     - ``tx``
   * -
     - [20:11]
     - ``ty``
   * -
     - [78:21]
     - metadata of an eviction, zero for a read
   * - ``bs_fill_data``
     - [9:0]
     - ``tx``
   * -
     - [19:10]
     - ``ty``
   * -
     - [77:20]
     - metadata
   * - ``cfg_addr``
     - [2:0]
     - draw-state word (0 to 4)
   * -
     - [3]
     - bank
   * - ``cfg_addr`` 4'hF
     -
     - flush walk command, ``cfg_data`` ignored

``cfg_data`` carries a draw-state word in the layout of the register map. The
slice ignores words 5 to 7 of bank 0 and words 5 and 6 of bank 1.

Slice and top handshakes
~~~~~~~~~~~~~~~~~~~~~~~~

Every handshake signal is a single level driven from a register on one side and
captured by a register on the other.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Channel
     - Direction
     - Rule
   * - quad
     - top to slice
     - The top sends only while its captured copy of ``quad_ready`` is high.
       The slice takes every quad sent, at most one per clock
   * - result, amb
     - slice to top
     - No back-pressure. The top captures every one. An ambiguous quad and its
       result leave the slice in the same clock
   * - ``amb_credit``
     - top to slice
     - One credit per clock high. The top never forwards a credit beyond 16
       held by the slice
   * - cpl
     - top to slice
     - No back-pressure, at most one per clock, only for the slice's own tiles
   * - bs_req
     - slice to top
     - The slice sends only while its captured copy of ``bs_req_ready`` is
       high. The top lowers ``bs_req_ready`` while the slice's queue of 4
       entries has fewer than 4 free and takes every request that arrives. A miss sends
       its eviction, if any, before its fill request, and a slice has at most
       one fill request outstanding
   * - bs_fill
     - top to slice
     - No back-pressure. Fills return in the order of the slice's read
       requests
   * - cfg
     - top to slice
     - No back-pressure, at most one per clock, sent to all slices in the same
       clock
   * - ``status_busy``, ``status_error``
     - slice to top
     - Captured by top registers

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two quads of one tile in consecutive clocks, or in one bundle
     - Handled in order (lane order within a bundle). The second decides on the
       metadata left by the first, including an entry that the first allocated
       or changed. The same holds at any gap
   * - A completion and a quad on one pending entry in one clock
     - Both apply. The quad decides on the entry as it was before the
       completion. The count takes the completion's decrement and the quad's
       increment if it is ambiguous, and the completion is the last only if the
       count becomes 0. The last completion's metadata is united with the
       entry's union, which includes an accepted quad of that clock
   * - An ambiguous quad on an entry waiting to retire
     - The quad uses the entry, raises its count and cancels the retire
   * - A completion for an entry waiting to retire (count 0)
     - Dropped as a completion with no entry
   * - Two slices' requests on one backing-store word (slices 0 and 1, or 2
       and 3)
     - Served one after the other, in round-robin order, which is free. The
       second waits while the first's fill is outstanding or its
       read-merge-write is in flight. Each write changes only its own half, so
       the word and L2 end the same in either order
   * - An eviction and a miss on one tile
     - Both come from the owning slice and are served in its order. The
       eviction is merged into the word or written around to L2 before the fill
       request is served, and L2 serves in order, so the fill returns the
       evicted metadata
   * - A backing-store read miss on an index holding another dirty pair
     - The resident pair is written to L2 before the read header is sent
   * - A fill and a held quad
     - The fill is written into the tag and data macros and the forwarding
       register before any held quad issues again. The held quads replay in
       order, and the first quad of the filled tile decides on the filled
       metadata
   * - A retire with a quad of its tile in flight
     - The retire waits until no quad of the tile is in S1, S2 or S3. Quads
       decided before it use the entry, quads decided after it see the retired
       metadata, and no update is lost
   * - An AXI write and read of one register
     - If both wait at the edge at which the slave chooses, the write is taken
       first and the read returns the written value. Otherwise they take effect
       in the order taken
   * - A draw-state write with quads in flight
     - With the bank's busy flag clear, as software must ensure, no quad in
       flight names the bank, and every quad taken after the write's response
       uses the new value. Quads of the other bank are not affected. A write to
       a bank whose flag is set is still made, and the verdicts of the quads in
       flight that name it are undefined
   * - A flush with traffic
     - Quads taken before the request are processed to their results. No quad
       is taken from the request until ``flush_done``. Completions, credits,
       fills and register accesses go on. The walk starts once every ambiguous
       quad has had its completion and every slice has retired its entries.
       After ``flush_done``, L2 holds every tile's metadata, both cache levels
       are empty, and the next quad of any tile misses

Resets
------

``rst_n`` must be held low for at least 4 ``clk`` cycles, because it reaches the
slices through two registers and the clock gates open one clock after the first
of them. ``s_axi_aresetn`` must be held low for at least 2 ``s_axi_aclk``
cycles. Below, edge R is the first rising edge of ``clk`` that samples ``rst_n``
low, and edge H the first that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Core reset alone
     - Behaviour
   * - Inputs
     - No quad, completion, fill or credit is taken at an edge that samples
       ``rst_n`` low, nor at edge H. From edge H + 1 they are taken as usual
   * - Readies
     - ``quad_in_ready`` and ``l2_fill_ready`` are low from the clock after
       edge R. ``l2_fill_ready`` rises after edge H + 1. ``quad_in_ready``
       stays low until the post-reset clears end, 256 clocks for the backing
       store and 128 clocks for the slices in parallel
   * - Outputs
     - ``result_valid``, ``amb_valid`` and ``l2_req_valid`` are low from the
       second clock after edge R and stay low until there is new work. The
       partners are in reset and ignore them
   * - State
     - Every quad in the cluster is discarded without a result. Pending
       entries, both cache levels (dirty metadata is lost), the credit counters
       (back to 16), every register and every counter return to their reset
       state
   * - AXI slave
     - From the first ``s_axi_aclk`` edge at or after edge R until the core
       domain has left reset, ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_arready`` are low. An access taken before that edge, or at it,
       and not yet answered is answered with SLVERR (read data 0), and after
       the reset no register shows its effect. The slave takes accesses again
       once the core domain has left reset, without waiting for the clears

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - AXI reset alone
     - Behaviour
   * - AXI ports
     - While ``s_axi_aresetn`` is low, ``s_axi_awready``, ``s_axi_wready``,
       ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low
   * - Access in progress
     - Dropped with no response. A write already handed to the core domain
       takes effect exactly once, and the reset itself makes no register access
   * - Core domain
     - Not affected. Registers keep their values and traffic goes on
   * - After
     - The slave raises its readies within a few cycles. An access offered in
       the first cycle after the reset waits for them and completes normally

Downstream contract
-------------------

The cluster relies on its partners as follows. The testbench models them so.

RMW unit
~~~~~~~~

- It takes every ambiguous quad sent on a lane into a queue of 16 quads per
  lane, and returns one credit on that lane each time it takes a quad from the
  queue. It never returns more credits than quads received.
- It returns exactly one completion for each ambiguous quad, after the quad has
  left the cluster. Completions of one tile come in the order in which the
  quads were sent. Completions of different tiles may come in any order.
- A completion carries the tile's exact metadata after its quad: ``zmin`` and
  ``zmax`` over the 64 stored pixel depths, ``plane`` = 0, ``const_stencil`` = 1
  only if all 64 stencil values are equal, ``stencil`` that value (0
  otherwise), and the reserved bits at 0. That metadata includes every quad of
  the tile that the cluster accepted before it sent the ambiguous quad, and
  every earlier ambiguous quad of the tile.
- It is reset with ``rst_n``, starts empty, and returns nothing for quads sent
  before the reset.

Shader launch
~~~~~~~~~~~~~

Shader launch takes every result with no back-pressure, and the shader writes
the covered pixels of every accepted quad in the order of the results of its
tile.

L2
~~

- It takes request beats as its ready allows, and serves requests in the order
  received. A read returns the pair as left by every earlier write, where a
  write changes only the halves that its mask names.
- Fills come in request order, one per read, never without a read.
- A pair that was never written reads as the cleared surface (both halves
  ``zmin`` = ``zmax`` = 24'hFFFFFF, ``plane`` = 1, ``const_stencil`` = 1,
  ``stencil`` = 0).
- It is reset with ``rst_n`` and starts with no request outstanding. Because the
  cluster's dirty metadata is lost by a reset, the metadata in L2 must describe
  the surface after a reset (the testbench returns both to the cleared surface).

Scan
----

Scan ports are used only in test. In functional mode ``scan_en`` and
``test_mode`` are 0. In shift mode both are 1 and both clocks run at 100 MHz.
``scan_in[8s + c]`` and ``scan_out[8s + c]`` are chain c of slice s, for s = 0
to 3 and c = 0 to 7, and ``scan_in[42:32]`` and ``scan_out[42:32]`` are the
top's 11 chains. In the RTL every ``scan_out`` bit is 0, and the chains are
connected by the flow.
