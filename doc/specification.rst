Quadrille-HIZ specification
===========================

Quadrille-HIZ is the hierarchical depth-and-stencil cull unit of one raster
cluster. It takes up to four 2x2-pixel quads per clock from the rasterizer,
looks up the metadata of each quad's 8x8-pixel tile, and decides from that
metadata alone whether the quad is accepted (sent to shader launch), rejected,
or ambiguous (sent to the downstream full-tile read-modify-write unit, called
the RMW unit below). The GPU carries twelve clusters. The design is built in
ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C, 5% OCV), and hold is
also checked at the fast corner.

The design has two levels. The partition ``hiz_slice`` is hardened once and
placed four times, as ``u_slice0`` to ``u_slice3`` from west to east. Each
slice owns one quarter of the tiles and contains a 4-way metadata cache, the
plane evaluator, the decision and update logic and a pending table. The top
``hiz_cluster`` contains the quad crossbar, a shared metadata backing store, the
L2 port, the AXI4-Lite registers and the clock-gate controller. The cluster
holds about 125,500 standard cells as placed (derived under Planned size) and 24
SRAM macros: five 128x64
register files in each slice and four 256x128 memories in the top.

Port lists, bit layouts of every message, the handshakes and the register map
are given in *Quadrille-HIZ interface*. The RTL package ``hiz_pkg`` defines the
same layouts as packed structures.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels (module and sign-off name)
     - ``hiz_cluster`` (top), ``hiz_slice`` (partition)
   * - Partition instances
     - ``u_slice0`` to ``u_slice3``, west to east
   * - Clocks (SDC names)
     - ``clk`` on port ``clk`` (1.111 ns), ``axi_clk`` on port
       ``s_axi_aclk`` (2.222 ns)
   * - Modes
     - ``func``, ``shift`` (both clocks at 10 ns)
   * - Resets
     - ``rst_n`` (core domain), ``s_axi_aresetn`` (AXI domain), both active
       low and synchronous
   * - Draw-state banks
     - bank 0 and bank 1, selected by the quad's ``bank`` bit

Data formats
------------

Tiles and slices
~~~~~~~~~~~~~~~~

A tile is 8x8 pixels, which is 4x4 quads. The tile coordinates are
``tx = qx[11:2]`` and ``ty = qy[11:2]``, 10 bits each, which covers surfaces of
up to 8192 x 8192 pixels. A tile belongs to slice ``{ty[0], tx[0]}``, so the
four tiles of every 2x2 block of tiles go to four different slices (slice 0
takes even ``tx`` and even ``ty``, slice 1 odd ``tx`` and even ``ty``, slice 2
even ``tx`` and odd ``ty``, slice 3 odd ``tx`` and odd ``ty``). A bundle reaches
the full rate of four quads per clock only when its quads fall in four
different slices.

Quad
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Meaning
   * - ``tag``
     - 10
     - Returned with the quad's result
   * - ``qx``, ``qy``
     - 12 each
     - Quad coordinates, x to the right and y down
   * - ``mask``
     - 4
     - Coverage. Bit i is pixel i: 0 = (0,0), 1 = (1,0), 2 = (0,1),
       3 = (1,1)
   * - ``z0``
     - 28
     - Depth at the anchor pixel, unsigned 24.4 fixed point
   * - ``dzdx``, ``dzdy``
     - 20 each
     - Plane slopes, signed, 4 fraction bits, scaled by ``2^slope_exp``
   * - ``back_facing``
     - 1
     - Selects the back stencil state when set
   * - ``bank``
     - 1
     - Selects the draw-state bank
   * - ``slope_exp``
     - 4
     - Slope exponent e, 0 to 15

A quad always covers at least one pixel. The rasterizer never sends a quad with
mask 0, and the design treats one as a reject that changes nothing.

Plane evaluation
~~~~~~~~~~~~~~~~

The anchor is the lowest-numbered covered pixel, at (ax, ay). Depths are
computed in sixteenths of a depth unit, exactly, in signed arithmetic of at
least 37 bits (a slope term reaches 2^34 in magnitude). For pixel i at
(dx, dy), with e = ``slope_exp``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Quantity
     - Rule
   * - Pixel depth d (sixteenths)
     - ``z0 + (dx - ax) * dzdx * 2^e + (dy - ay) * dzdy * 2^e``
   * - Stored pixel depth
     - ``clamp(floor((d + 8) / 16), 0, 2^24 - 1)``, rounding half up
   * - Widening w (sixteenths)
     - 0 when e = 0, else ``2^e``
   * - Quad minimum ``qmin``
     - ``clamp(floor((min d - w) / 16), 0, 2^24 - 1)`` over covered pixels
   * - Quad maximum ``qmax``
     - ``clamp(ceil((max d + w) / 16), 0, 2^24 - 1)`` over covered pixels

Floor and ceiling round toward minus and plus infinity. Uncovered pixels take
no part in the range. The widening covers the rounding of the primitive's true
slopes to multiples of ``2^e`` sixteenths, so the range encloses both the stored
pixel depths and the true plane. For example, a quad with mask 4'b1100,
``z0`` = 65536, ``dzdx`` = -24, e = 0 has its anchor at pixel 2. Pixel 2 has
d = 65536 and stores 4096, pixel 3 has d = 65512 and stores 4095, and the range
is [4094, 4096].

Tile metadata
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - ``zmin``, ``zmax``
     - 24 each
     - Bounds of the tile's stored pixel depths
   * - ``plane``
     - 1
     - The tile's depth is plane-compressed
   * - ``const_stencil``
     - 1
     - Every stencil value of the tile equals ``stencil``
   * - ``stencil``
     - 8
     - The common stencil value, meaningful only with ``const_stencil``

The invariant that the design must never break is that every stored pixel depth
of a tile lies in [``zmin``, ``zmax``], and that every stencil value equals
``stencil`` while ``const_stencil`` is set. While ``const_stencil`` is clear the
design leaves the ``stencil`` field as it is, the RMW unit returns 0 in it, and
no check reads it.

The cleared surface has every pixel depth at 2^24 - 1 and every stencil value
at 0. Its tile metadata is ``zmin`` = ``zmax`` = 24'hFFFFFF, ``plane`` = 1,
``const_stencil`` = 1 and ``stencil`` = 0. Metadata that the cluster has never
written reads from L2 as the cleared surface.

Decision rules
--------------

Draw state
~~~~~~~~~~

Each of the two banks holds the depth function, the depth test, depth write and
stencil enables, and a front and a back stencil state. A stencil state has a
compare function, a reference, a read mask, a write mask, and the fail,
depth-fail and pass operations. The quad reads its bank when it issues into S1
of its slice (again on a replay), and uses the back state when ``back_facing``
is set. Every field resets to 0, which disables both tests. The compare
functions are NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL, GEQUAL and ALWAYS
(codes 0 to 7), and each compares the incoming value with the stored one
("incoming FUNC stored").

Depth test
~~~~~~~~~~

With the depth test enabled, the quad's range [``qmin``, ``qmax``] is compared
with the tile's [``zmin``, ``zmax``]. A result that is neither pass-all nor
fail-all is unknown. With the depth test disabled the result is pass-all and no
depth is written.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Function
     - Pass-all when
     - Fail-all when
   * - NEVER
     - never
     - always
   * - LESS
     - ``qmax < zmin``
     - ``qmin >= zmax``
   * - EQUAL
     - ``qmin == qmax == zmin == zmax``
     - ``qmax < zmin`` or ``qmin > zmax``
   * - LEQUAL
     - ``qmax <= zmin``
     - ``qmin > zmax``
   * - GREATER
     - ``qmin > zmax``
     - ``qmax <= zmin``
   * - NOTEQUAL
     - ``qmax < zmin`` or ``qmin > zmax``
     - ``qmin == qmax == zmin == zmax``
   * - GEQUAL
     - ``qmin >= zmax``
     - ``qmax < zmin``
   * - ALWAYS
     - always
     - never

Stencil test and operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the stencil test disabled the result is pass. On a tile with
``const_stencil`` set the test is exact:
``(reference & read_mask) FUNC (stencil & read_mask)``. On any other tile
NEVER fails, ALWAYS passes, and every other function gives unknown.

An operation maps the value s to ``(s & ~write_mask) | (op(s) & write_mask)``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Operation
     - ``op(s)``
   * - 0
     - KEEP
     - s
   * - 1
     - ZERO
     - 0
   * - 2
     - REPLACE
     - ``reference``
   * - 3
     - INCR
     - s + 1, saturating at 255
   * - 4
     - DECR
     - s - 1, saturating at 0
   * - 5
     - INVERT
     - ~s
   * - 6
     - INCR_WRAP
     - s + 1 modulo 256
   * - 7
     - DECR_WRAP
     - s - 1 modulo 256

An operation leaves the value unchanged on a constant tile when its result
equals ``stencil`` exactly. On any other tile it leaves the value unchanged only
when it is KEEP or ``write_mask`` is 0. An operation that does not leave the
value unchanged can change it. With the stencil test disabled no operation
applies.

Outcome
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 22 63

   * - Stencil
     - Depth
     - Verdict
   * - fail
     - any
     - reject if the fail operation leaves the value unchanged, else ambiguous
   * - pass
     - fail-all
     - reject if the depth-fail operation leaves the value unchanged, else
       ambiguous
   * - pass
     - pass-all
     - accept
   * - pass
     - unknown
     - ambiguous
   * - unknown
     - fail-all
     - reject if both the fail and the depth-fail operations leave the value
       unchanged, else ambiguous
   * - unknown
     - pass-all or unknown
     - ambiguous

An accepted quad's result carries its coverage mask as the shade mask. A
rejected or ambiguous quad's result carries a shade mask of 0, and an ambiguous
quad is also sent unchanged on the ambiguous-quad output.

Metadata update
~~~~~~~~~~~~~~~

The update is the union of every outcome that the quad could have. The possible
outcomes follow from the two tests: a pass-all or pass result can only pass, a
fail-all or fail result can only fail, and an unknown result can do both.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Made when
   * - ``zmin = min(zmin, qmin)``, ``zmax = max(zmax, qmax)``, ``plane = 0``
     - the depth test and depth write are enabled, the stencil test can pass
       and the depth test can pass
   * - ``const_stencil = 0``
     - the stencil test is enabled and a possible operation can change the
       value: the fail operation if the stencil test can fail, the depth-fail
       operation if the stencil test can pass and the depth test can fail, the
       pass operation if both tests can pass

A rejected quad therefore changes nothing. An accepted quad widens the bounds
when it writes depth, and clears ``const_stencil`` when its pass operation can
change the value (a constant tile whose new value equals the old one stays
constant). An ambiguous quad applies the same rule over all its possible
outcomes. The design writes metadata back only when the new value differs from
the old one.

Slice
-----

Pipeline
~~~~~~~~

A quad is captured at the slice's quad port, written into the intake buffer,
and issued into a four-stage pipeline. In normal operation every quad hits in
the cache and issues in the clock after its capture, and the slice decides one
quad per clock.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S1
     - Issue from the intake buffer (straight from the port register when
       nothing waits), read the draw-state bank, present the set to the tag
       macro, start the plane evaluation
   * - S2
     - Compare the four tags, search the pending table, present the hit way's
       data-macro read, finish the quad's range
   * - S3
     - Select the newest metadata, decide, compute the update, take an output
       credit and a pending entry for an ambiguous quad
   * - S4
     - Write the data macro, and hold the result and the ambiguous quad in the
       slice's output port registers

Macro read data appears in the clock after the edge that takes the address, and
a read taken at the edge of a write to the same word returns the old word.
S3 and S4 never stall. Stalls exist only in the intake buffer, S1 and S2.

Cache organisation
~~~~~~~~~~~~~~~~~~

The cache has 128 sets of 4 ways. The set of a tile is ``{ty[3:1], tx[4:1]}``.
The tag macro holds one 16-bit word per way (valid in bit 15, then 2 zero bits
and the 13-bit key ``{ty[9:4], ty[0], tx[9:5], tx[0]}``). Each of the four data
macros holds one way, one tile's 58-bit metadata per word. Dirty bits (one per
way) and the pseudo-LRU trees (three bits per set) are flip-flops. A way is
dirty when its metadata has been written since its fill.

Metadata sources and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S3 takes the tile's metadata from the newest of four sources, in this order: the
first forwarding register, the second forwarding register, the tile's pending
entry, and the data macro. Every S3 update, of a pending tile or not, loads the
first forwarding register, and the second holds what the first held one clock
earlier, so that a read and a write that meet at one edge of the data macro are
covered. Fills and retires also write through S4 and the first forwarding
register. A completion that changes a pending entry updates or invalidates every
forwarding register that holds its tile, so an old forwarded copy never hides a
newer entry.

As a result, a quad of a tile always decides on the metadata left by every older
quad of that tile, whatever the gap between them. The same-tile loop runs from
the first forwarding register through source selection, the depth compare, the
stencil-operation selection and the min and max merge back into that register
in one clock.

Hit latency
~~~~~~~~~~~

The latency is counted from the edge at which I0 captures the quad (edge 0) to
the edge at which its result enters the top's east output register. The result
is at the port in the clock after that edge.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register
     - Place
   * - 0
     - I0 input register
     - top, west edge
   * - 1
     - crossbar register
     - top, within 60 um of the slice's pins
   * - 2
     - S1, slice quad port register
     - slice
   * - 3
     - S2
     - slice
   * - 4
     - S3
     - slice
   * - 5
     - S4, slice result and ambiguous-quad port registers
     - slice
   * - 6
     - capture register
     - top, within 60 um of the slice's pins
   * - 7
     - repeater register
     - top, between the slice and the east edge
   * - 8
     - east output register
     - top, east edge

Every lane has the same registers, so the latency is 8 clocks for every slice
(the repeater is needed for ``u_slice0``, whose bus is longest). The crossbar
sends one quad per slice per clock, so a bundle with two, three or four quads
for one slice adds 1, 2 or 3 clocks to the later ones, and the last of four
quads for one slice takes 11 clocks. A retire hold (see Retire) adds at most one
clock, so every hit takes at most 12 clocks, which is the limit. A hit that
waits behind an older quad of its slice that waits for a fill, a pending entry
or an output credit is outside this limit. Completions, fills and
configuration writes take no pipeline slot.

Intake buffer and quad_ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every captured quad is written into an 8-entry intake buffer and keeps its entry
until it commits in S3 without being squashed. S1 issues from the buffer's issue
pointer. A squash resets the issue pointer to the oldest uncommitted entry, so
squashed quads replay in order. ``quad_ready`` is a register, set while at least
5 entries are free, and the top sends only while its captured copy of
``quad_ready`` is high.

The depth and the threshold follow from the ready-to-data loop. A decision of
the ready register at edge t first stops the quad that would be captured at edge
t + 3, after the top's capture register (t + 1) and the crossbar register
(t + 2). The quads captured at edges t, t + 1, t + 2 and t + 3 are therefore not
seen by the free count that the decision used, so up to four quads arrive after
a count of 5, and at least one entry stays free. At full rate the quads in S1,
S2 and S3 hold three entries and five stay free, so ``quad_ready`` stays high.
The 8 entries are these 3 quads, the 4 quads of the loop and one spare entry. An
assertion fires if a quad arrives at a full buffer.

Pending table and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pending table holds ``PENDING_ENTRIES`` entries in flip-flops, 16 by
default. Any value from 16 to 32 is acceptable, and the value is set from the
first synthesis and placement to come nearest the placed cell count, because at
about 600 cells an entry it moves the size most. The first synthesis gave
24,507 cells at 16 entries and 29,180 at 24 (run ``synth-1``), both above the
25,000 planned for a placed slice, so 16 was chosen. An entry holds the tile, its
way, a 5-bit count of outstanding RMW operations, the tile's live metadata, the
union of the changes made by quads accepted since the entry was allocated, and a
retire flag. While a tile has an entry, its live metadata is in the entry and
not in the data macro, and a pending tile is never chosen as a victim.

An ambiguous quad in S3 allocates an entry for its tile or uses the tile's
existing one, raises the count, applies its update to the live metadata, and
clears the retire flag if it was set. An accepted quad of a pending tile applies
its update to the live metadata and adds it to the union. The S2 search is
corrected in S3 for an entry that the quad ahead allocated or changed.

A completion changes its entry in the clock after the slice captures it, with no
pipeline slot. A completion that is not the last for its entry only lowers the
count. The last completion (count 1 to 0) sets the live metadata to the
completion's metadata united with the entry's union, and sets the retire flag.
Where a completion and a quad in S3 meet on one entry in one clock, both changes
apply in that clock. The quad decides on the entry as it was before the
completion, the count takes both the decrement and any increment, and the
completion is the last only if the resulting count is 0. A completion whose tile
has no entry, or whose entry has a count of 0, is dropped, and ``status_error``
pulses for one clock.

Ambiguous quads and output credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ambiguous quad in S3 needs an output credit and an entry (its tile's existing
one with a count below 31, or a free one). Nothing is reserved before S3. If
either is missing, S3, S2 and S1 are squashed and the quad waits in S1 until
both are available. A squashed quad changes nothing. The slice's credit counter
is 16 after reset, is lowered in S3 and raised by each ``amb_credit`` pulse.

Each lane has 16 credits because of its credit loop, counted below from the edge
at which S3 takes a credit.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register
   * - 0
     - S4, slice ambiguous-quad port register
   * - 1
     - top capture register
   * - 2
     - repeater register
   * - 3
     - east output register (``amb_valid`` at the port)
   * - 4
     - RMW unit takes the quad
   * - 5
     - RMW unit's credit register (``amb_credit`` at the port)
   * - 6
     - east input register
   * - 7
     - credit filter register, placed within 60 um of the slice
   * - 8
     - slice ``amb_credit`` port register
   * - 9
     - slice credit counter
   * - 10
     - S3 can take the credit again

The loop is 10 clocks for ``u_slice0`` when the RMW unit returns a credit one
clock after it takes the quad, and every lane has the same registers. 16
credits therefore keep one ambiguous quad per clock per lane while the RMW unit
takes up to 7 clocks from taking a quad to returning its credit.

Retire
~~~~~~

An entry with the retire flag set is retired in a clock in which no fill is
written and S3 either holds no quad or holds an accepted quad of the entry's own
tile that commits. The retire writes the live metadata through S4 into the data
macro and the first forwarding register, sets the way's dirty bit, and frees the
entry at that same edge. When it joins a quad in S3, the metadata written is
that quad's result, which the quad also loads into the first forwarding
register, and the quad itself writes nothing to the macro because its tile is
still pending in that clock. Where several entries can retire, the first one at
or after the entry that follows the last retire is taken.

Quads of the tile may be in S1 and S2 at the retire edge. Their pending search
is masked with the entries that are still valid, in S2 and again in S3, so a
quad whose entry was freed on its way takes its tile as not pending. Its
metadata is still exact, because a quad that was in S2 at the retire edge took
a snapshot of the entry or follows the joined quad through the first forwarding
register, and a later quad finds the retired metadata in a forwarding register
or the macro. A freed entry can be allocated again only from the next edge on,
by a quad that S3 then sees through the allocation of the quad ahead.

To avoid starvation, a counter runs in every clock in which an entry has the
flag set, and restarts at every retire into an empty S3. When it reaches 8, S1 issues nothing
for one clock. The gap reaches
S3 two clocks later and the retire takes it. A fill written in that clock takes
the gap instead, and the hold repeats 8 clocks later. The hold delays the quads
behind it by one clock.

A flagged entry therefore retires within 12 clocks for every entry of the
table, 192 clocks with 16 entries, counted from the clock in which the flag is
set, and every fill that takes a held gap adds 8 clocks. While the entry waits,
a retire into an empty S3 comes at least every 12 clocks (8 counted clocks, the
held clock, and the gap's way through S1 to S3). Each such retire takes the
waiting entry or an entry between the round-robin start and it, and moves the
start past the entry it takes.

A joined retire neither restarts the counter nor moves the round-robin start.
Where it did, in the RTL frozen at ``b4ddd5b``, joins of other entries, each
within 8 clocks of the last, could keep the held gap away from a waiting
entry without bound (counterexample MC-7 of the pipeline model), and a flush
waiting for an empty pending table would then hang.

An earlier rule blocked the retire while any quad of its tile was in S1 to S3.
A hold of one clock could not then guarantee the retire (counterexample MC-3 of
the pipeline model: a quad of the tile every third clock), and a hold until the
retire fired cost up to four clocks and broke the hit-latency limit in run
``bundle``.

Misses
~~~~~~

A quad that misses in S2 is handled as follows.

#. S2 and S1 are squashed and issue stops. The squashed quads stay in the intake
   buffer.
#. The slice waits until every older quad has left S4.
#. A victim is chosen among the set's ways that are not pending: an invalid way
   if there is one (the lowest-numbered), else by the pseudo-LRU tree. A set
   whose four ways are all pending waits for a retire.
#. The victim's data macro is read, and an eviction (a write request) is sent if
   the victim is dirty.
#. The fill request (a read request) is sent. A slice has at most one fill
   request outstanding.
#. The fill is written into the tag macro and the data macro through S4 and the
   forwarding registers, the way becomes clean, and its pseudo-LRU bits are
   updated.
#. Issue resumes from the oldest uncommitted quad, which now hits.

The victim choice changes no verdict and no metadata, because an evicted tile's
metadata comes back unchanged with its next fill.

Flush walk and tag clear
~~~~~~~~~~~~~~~~~~~~~~~~

On the ``cfg_`` flush command (address 4'hF) the slice evicts every valid dirty
way, then clears the tag macro, the dirty bits and the pseudo-LRU bits. After
``rst_n`` the slice clears the tag macro in 128 clocks and keeps ``quad_ready``
low until the clear ends. Dirty metadata is lost by a reset.

Busy status
~~~~~~~~~~~

``status_busy`` is a register, set while anything is in the slice: a captured
input not yet processed (quad, completion, credit, fill or ``cfg_`` write), a
valid intake-buffer entry or pipeline stage, a miss or fill outstanding, the tag
clear, a flush walk, an entry with the retire flag, or a valid output register.
Outstanding RMW operations alone do not make the slice busy.

Top
---

Crossbar
~~~~~~~~

I0 holds the accepted bundle of up to four quads. In each clock, every slice
whose captured ``quad_ready`` is high receives the lowest-numbered lane of I0
still waiting for it, into that slice's crossbar register. ``quad_in_ready`` is
high when I0 will be empty at the next edge, the post-reset clears have ended
and no flush is requested, so a bundle with four quads for one slice takes four
clocks and keeps lane order. No queue lies between I0 and the slices.

Output paths and credit filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Results and ambiguous quads of slice s leave on lane s through the capture,
repeater and east output registers listed under Hit latency. An ambiguous quad
and its result leave in the same clock.

The top keeps a filter counter per lane, 16 after reset, lowered when an
ambiguous quad enters the east output register and raised by a credit. A credit
that arrives while the lane holds all 16 credits (a quad leaving in that clock
not yet counted) has no quad to match. It is dropped, counted in ``ERR_CREDIT``
and flagged in ``ERROR``, and is not forwarded, so a slice never holds more than
16 credits. The filter sees a credit in the east input register, one clock after
the port, when the counter has already counted the departures of the port's
clock and the clock after it. Those two departures, held in ``amb_valid`` and a
copy of it one clock later, are added back before the comparison with 16.

Completion router
~~~~~~~~~~~~~~~~~

A completion passes the east input register and a register within 60 um of the
slice that owns its tile (``{ty[0], tx[0]}``), and is captured by the slice. The
router has no back-pressure and delivers at most one completion per clock.

Backing store
~~~~~~~~~~~~~

The backing store is direct-mapped, with 1024 entries in four 256x128 macros.
Each word holds two adjacent tiles (``tx`` even and odd, same ``ty``) under one
tag. Because the slice is chosen by ``tx[0]``, the two halves of a word belong to
slices 0 and 1 (``ty`` even) or to slices 2 and 3 (``ty`` odd).

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Quantity
     - Bits
     - Use
   * - Pair key
     - ``{ty[9:0], tx[9:1]}``, 19 bits
     - L2 address of the pair
   * - Index
     - ``{ty[3:0], tx[6:1]}``, 10 bits
     - ``index[9:8]`` = ``ty[3:2]`` picks the macro, ``index[7:0]`` the row
   * - Tag
     - ``{ty[9:4], tx[9:7]}``, 9 bits
     - stored in the word

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Word bits
     - Content
   * - [57:0]
     - even tile metadata
   * - [115:58]
     - odd tile metadata
   * - [116]
     - spare
   * - [117]
     - dirty
   * - [118]
     - valid
   * - [127:119]
     - tag

Each slice's requests enter a per-slice queue of 4 entries. The backing store
serves the queue heads round-robin and each queue in order. A head waits while
its index has a fill outstanding or a read-merge-write in flight, because the
macro has no write mask and a tile write is a read, a merge and a write.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Request
     - Handling
   * - Read, hit
     - return the tile's half as a fill to the slice
   * - Read, miss
     - write back the resident pair to L2 (half mask 11) if it is valid and
       dirty, read the pair from L2, write the word clean with its tag, and
       return the tile's half
   * - Write (eviction), hit
     - read, merge the tile's half, write the word dirty
   * - Write (eviction), miss
     - write around to L2 with the tile's half mask

The top lowers ``bs_req_ready`` while a queue has fewer than 4 free entries,
that is while it holds a request or takes one at the edge. The loop has four
registers (the top's ready register, the slice's capture of it, the slice's
request port register and the queue entry that captures the request), so up to
four requests arrive after a count of 4 free, and no entry is spare. The queue
must therefore take a request at the edge at which the top captures it. With 4
entries a slice sends again only once its queue has drained. The bench meets
every figure with this depth; a queue of 8 entries, as first planned, would let
a slice send four more requests while a head waits. After ``rst_n`` the backing store clears its 1024 entries in 256
clocks, writing the four macros in parallel.

L2 port
~~~~~~~

The L2 port sends read headers, and write headers each followed by its data
beat, on one 128-bit channel, and takes fills on another. Up to four reads are
outstanding, and fills return in request order. Fills enter a queue of four
entries on the ungated clock, one for each read that can be outstanding, and the
backing store takes them from it when its sequencer is idle. Each entry has its
own clock gate, open only at an edge with ``l2_fill_valid`` high while the write
pointer is on that entry and the queue is not full; only a kept fill moves the
write pointer. A fill is kept if a
read taken by L2 has no fill yet, and otherwise is dropped, counted in
``ERR_FILL`` and flagged in ``ERROR``. A kept fill therefore always finds an
entry, and ``l2_fill_ready`` is low only in a reset, so the fill channel never
waits on the backing store or on the request channel.

Registers and draw state
~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``axi_clk``. The register file is in the core
domain, and each register write crosses by a toggle handshake and takes effect
exactly once. A write to a draw-state word is forwarded over ``cfg_`` to every
slice in one transfer. The write is answered only after that transfer has
reached the slices, so a quad accepted after the write's response uses the new
value.

Each bank has a busy count of the quads accepted into I0 that name it and have
not yet had their result. The top keeps a per-slice in-order queue of bank bits,
pushed when a quad is sent to the slice and popped when its result enters the
east output register. Software may write a bank only while its busy flag is
clear, and sends no quad naming that bank until the write is answered. This
rule lets every quad see one draw state from intake to result, including on a
replay.

Flush
~~~~~

A flush request holds ``quad_in_ready`` low. The walk starts only when I0, the
crossbar and every slice are idle (no quad in flight, no miss or fill
outstanding), every pending table is empty with nothing left to retire, and the
post-reset clears have ended. The top knows that the pending tables are empty
from its own count of ambiguous quads that have had no completion, and that
nothing is left to retire from the slices' busy flags, since a flagged entry
keeps its slice busy. The count of a slice is raised by each ambiguous quad that
leaves it and lowered by each completion routed to it. A completion that the
slice drops as having no entry is added back when the slice reports it, so a
stray completion never cancels one that is owed. Each slice then runs its flush walk, the backing
store serves the evictions, then writes every valid dirty pair to L2 (half mask
11) and invalidates every entry, and ``flush_done`` is set once the last L2 beat
has been taken. Completions, credits and register accesses are served
throughout.

Clocks, gating and resets
-------------------------

Clocks
~~~~~~

``clk`` is the 900 MHz core clock (1.111 ns). ``axi_clk`` is ``clk`` divided by
two outside the cluster and delivered on ``s_axi_aclk``, with its rising edges
aligned to every other rising edge of ``clk``. Paths between the two clocks are
timed as synchronous, so a crossing has one core period. In shift mode both
clocks run at 100 MHz (10 ns).

Clock distribution
~~~~~~~~~~~~~~~~~~

Every register of the cluster takes ``clk`` at the same latency, within the
tree's skew: the top's own registers, each slice's registers behind its entry
gate, and the ``axi_clk`` registers where they meet ``clk`` registers. The
latency counts twice against hold at every input port, once early and once
late, so the distribution is built for the shortest latency that allows this.

Each slice takes its clock at the middle of its south edge, and its tree starts
from there. The root gate stands midway between the outermost slice clock pins,
3 um south of the slices, because that point is the same distance from the two
halves of the trunk and has the strip's registers on both sides of it. ``clk``
enters on the south edge right below it, the free edge nearest that point (105
um, against 149 um from the west edge). The requirements fix edges for the data
interfaces only, and an entry on the west edge would also stand at one end of
the trunk. The
ungated clock of the input, reset and gate-controller registers and of the
L2 fill queue's entry gates branches off before the root gate.

From the root gate a trunk runs to the four slice clock pins: one buffer beside
the gate, and one midway between each pair of neighbouring slice pins, which
drives both. Its arms are matched by construction, and its nets run on M6 and
M7 with double width and spacing. The tree builder then builds the top's
register trees under the root gate and on the ungated clock, and delay stages
at the head of each branch bring the top's registers to the latency of the
slices' registers, which is the trunk's latency to the slice pins plus the
slices' mean register latency behind their pins. The stages balance SS and FF
together: a stage is added while both corners are early by more than 5 ps, and
the last stage takes the cell that leaves the smallest error at the worse
corner. The stages are lightly loaded BUFx24 cells, the trunk's own kind,
whose delay keeps 0.68 of its SS value at FF against 0.65 for a BUFx4; the
trunk with its wires keeps 0.71, so a balance at SS alone left the top's
registers 10.9 ps early at FF. The slice's latency comes from its views: the
latest clock path in each view must equal the routed slice's latest register,
and the view's earliest path is moved from the register files, which are
clocked early on purpose, to the earliest register. ``axi_clk`` keeps its pin
on the west edge beside the AXI4-Lite port. Its registers that meet ``clk``
registers are delayed by a chain at the root until they take the clock with
the ``clk`` registers they meet, at SS and FF alike. The clock-tree stage
balances on placement estimates, which missed the routed latencies by up to
10 ps, so the ECO stage measures both corners again on the extracted wires
and adds or trims the last stage of each chain (``eco_balance.rpt``). The
latencies are reported by the clock-tree stage (``cts_balance.rpt``) and
recorded in runs/.

Clock gates
~~~~~~~~~~~

The root gate sits at the top's clock entry. The ungated clock reaches only the
input registers, the L2 fill queue, the reset registers and the clock-gate
controller, whose enable registers are on it. Each slice has its own gate at its clock entry, driven
directly by ``clk_enable``. The top may gate its units (backing store, L2 port,
register file), and the slice may gate its units, with instantiated or inferred
gates. Every gate is an ICG that latches its enable (or ``scan_en``) while the
clock is low. Every macro is enabled only on a read or a write, so no macro is
enabled in an idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Gate
     - Open while
   * - Root
     - a quad or a fill is taken at an input port, a completion or credit is
       at an input port, an AXI request is pending, any unit of the top is
       busy, or any slice gate is open or was open in the clock before.
       Because the enable is computed from the ports, the edge after a port
       capture is passed. The root also passes the second edge after every
       edge that a slice gate passes, so that the top's capture and repeater
       registers take the slice's outputs.
   * - Slice s
     - I0 or the crossbar register holds a quad for slice s, the captured
       ``status_busy`` of slice s is high, from one clock before any quad,
       completion, credit, fill or ``cfg_`` delivery to slice s, and for 4
       clocks after any such delivery
   * - Root and slices
     - ``rst_n`` is asserted, the post-reset clears have not ended, or
       ``CTRL.gating_disable`` is 1
   * - Plane evaluator (slice)
     - S1 or S2 holds a quad
   * - Pending table (slice)
     - the slice's reset is asserted, S3 holds a quad, the slice has captured
       a completion, an entry has the retire flag, or the starvation hold is
       set
   * - Service unit (slice)
     - the slice's reset is asserted, the unit handles a miss or a fill, walks
       a flush or clears the tags, S2 holds a quad, the slice has captured the
       flush command, or the backing-store request register holds a request
   * - L2 fill queue entry (top)
     - ``l2_fill_valid`` is high, the write pointer is on the entry and the
       queue is not full; the enable is taken from the port in the clock
       before the edge, so the gate passes the edge that takes the fill

The 4-clock hold follows from the busy loop. A delivery captured by the slice at
edge k is processed at edge k + 1, which also sets ``status_busy``. The top
captures it at edge k + 2, loads the enable register at edge k + 3, and the gate
passes edge k + 4 on the strength of the busy flag. The hold covers edges k + 1
to k + 4, so the gate never closes between a delivery and the busy flag that
keeps it open. Because the slice enable is decided from I0's lanes, a gated
slice wakes with no added clock for the quad.

The root and slice enables are registers on the ungated clock, so a condition
that holds in one clock opens the gate for the edge at the end of the next
clock. A delivery is due one clock before it reaches the slice's port (the top
has it ready for its delivery register), which opens the slice gate for the edge
that captures it. Where the root gate is closed in that clock, the delivery
waits, and the slice gate opens one clock earlier than the capture.

The slice's unit gates take their enables from the slice's registers of the same
clock, so each passes the edge at the end of every clock in which its row holds.
The rows follow from the work of each unit at an edge. The plane evaluator
computes a quad's range in two register stages, one from S1 to S2 and one from
S2 to S3. The pending table takes the S3 quad's change, the captured
completion's change, and the retire and starvation count of flagged entries,
and it ends the one-clock starvation hold. The service unit runs the miss
handler, the fill, the flush walk and the tag clear, watches S2 for a miss, and
clears its backing-store request register after each request. A gate that
passes an edge outside its row wastes power. The unit gates follow their rows in
every mode, because neither ``CTRL.gating_disable`` nor the end of the
post-reset clears reaches them.

Resets
~~~~~~

``rst_n`` resets the core domain, including the register file. The L2 partner
and the RMW unit are reset with it, so they start empty and the credit counters
start full. The reset enters a reset register on the ungated clock and reaches
each slice through a further top register, and the gates open one clock after
the first register, so ``rst_n`` must stay low for several clocks.
``s_axi_aresetn`` alone resets only the AXI slave. The port behaviour and the
minimum length of each reset are given in *Quadrille-HIZ interface*, section
Resets.

Test
----

The design is full scan. Flip-flops are swapped for scan flip-flops after the
floorplan and stitched by location after the first global placement. Each slice
has 8 chains whose lengths differ by at most one flop. The top's own flip-flops
form 11 chains, each no longer than a slice chain, and the ``axi_clk`` flops join
one of them behind a lockup latch. The resets are synchronous, so scan flops
without reset pins serve throughout.

Every clock gate takes ``scan_en`` on its test input, so the gates are
transparent in shift. Each macro wrapper returns the macro's registered write
data in place of its read data while ``test_mode`` is high, so capture sees no
unknown value. Every macro input is driven from a register, so the bypass forms
no loop. In the RTL, ``scan_out`` is tied to 0 and the flow connects the chains.
The chain lengths are reported by the scan shift simulation and recorded in
runs/.

Floorplan and power grid
------------------------

Partition outline
~~~~~~~~~~~~~~~~~

The first estimate, to be redone from the first synthesis, takes the slice at
25,000 cells. About 6,500 of them are scan flops of about 0.36 um2 and the rest
average about 0.07 um2, which gives 2,340 + 1,295, or about 3,700 um2 of cells.
The five 128x64 macros are 8.36 x 33.6 um, 1,404 um2 together. At the 56%
utilization target (cells, taps and macros over the core) the core needs
(3,700 + 1,404) / 0.56, or about 9,100 um2, for example 70 x 130 um. The
outline is fixed at RTL freeze from the synthesized cell area and the placed
growth (hold buffers at the macro inputs add several thousand cells), and the
figures used are recorded in runs/.

The RTL is frozen at commit ``b4ddd5b``. The fixed slice core is 69.984 x
139.59 um (9,769 um2), chosen so that the routed cells, taps and macros of run
``layout-slice-3`` (5,466 um2) fill 56% of it. The first layout on the fixed
outline routes at 56.3% (run ``layout-slice-4``). The die follows from it at
299.4 x 251.9 um. A later RTL change needs a reason from a report, a review or
a failing test. Two have been made, both in the slice's pending table: the retire
rule of MC-7 (commit ``fa4da32``) and the clock gate that stays open while the
starvation hold is set (commit ``fb6f3cf``, found by the testbench's clock-gate
check).

The macros stand upright, because their pins and supply stripes are on M4 and
do not allow R90. They stand in two columns against the west and east edges of
the northern part, with their pins facing the centre (the west column is
mirrored). One column holds three macros (100.8 um) and the other two, and the
tag macro is the southernmost of its column, nearest the intake. The intake
buffer, the pending table and the port registers fill the southern band. The
slice's 562 signal pins lie on its south edge. On every second M5 track
(0.096 um) they need about 54 um of the 70 um edge.

Die
~~~

The four slices abut in a row along the north edge, with channels of at most
10 um, which gives a width of 4 x 70 um plus the channels, about 300 um. The
top's strip lies south of them. It is about 95 um tall, because the four 256x128
macros are 16.72 x 84 um and stand upright for the same reason as the slice's,
and the strip keeps rows above and below them. The die is therefore about
300 x 225 um. The backing-store macros stand in the middle of the strip near the
L2 pins on the south edge. They either abut, with a placement blockage in their
gaps, or stand at least 14 um apart, because shorter row segments beside a
macro get no well taps.

Each slice's crossbar, capture, completion, credit, configuration and reset
registers sit under that slice, within 60 um of its pins. The quad input
registers sit at the west edge and the output registers at the east edge, with
the repeater registers between. The AXI slave sits at the west edge.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Top-level pins
   * - West
     - quad input, AXI4-Lite, ``s_axi_aclk``, resets, scan and test
       (about 640 pins, 62 um on every second M4 track)
   * - East
     - results, ambiguous quads and credits, completions (about 620 pins,
       60 um on every second M4 track, within the top's strip)
   * - South
     - L2 request and fill channels (260 pins), and ``clk`` below the root
       gate (Clock distribution)

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The slices route signals up to M6. Their grid is M1 and M2 rails with M5 and M6
straps at 5.4 um, and their supply pins are the M6 straps. A register file takes
its supply on M4 bars that run across its width, so the memories get their own
M5 straps at 1.35 um (2.7 um over the top's memories), which cross every bar
several times. The top routes signals up to M7. Its grid adds M7 straps at
10.8 um joined to the slices' M6 pins, and an M8 and M9 mesh of 1.6 um straps at
a 6.25 um pitch, which carries no signals. Bumps stand at a 50 um pitch on each
rail (30 for VDD and 24 for VSS on this die), and each 16 um pad lands on the
two or three straps of its rail under it.

The static IR-drop limit is 3% at 1.25 times the power of the full-load
workload. Drop scales with current, and the drop is measured at the workload's
own power, so the limit there is 3% / 1.25 = 2.4%. The drops of the two levels
add along the path from bump to rail. The top carries the current of all four
slices and its own through the mesh and the M7 straps, so it takes 1.8%, and a
slice takes 0.6% from its M6 pins down to its rails.

Targets and budgets
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Target
   * - Core clock
     - 900 MHz in ``func``, 100 MHz in ``shift``. Setup uncertainty 27 ps,
       hold uncertainty 8 ps
   * - Throughput
     - one quad per clock per slice and four per cluster on hits
   * - Hit latency
     - at most 12 clocks, as counted under Hit latency
   * - Same-tile forwarding
     - next clock
   * - Top input and output delays
     - per interface, in *Quadrille-HIZ interface*, section Top-level ports
   * - Slice port budgets
     - 0.45 ns on every signal input and output (derived below)
   * - Utilization
     - 56% in the partitions. Channels between partitions at most 10 um
   * - Vt mix
     - SLVT on at most 28% of cells, LVT and RVT elsewhere
   * - Static IR drop
     - 0.6% in a slice and 1.8% in the top at the workload's power
   * - Idle power
     - standard-cell power at most 15% of full load
   * - Quarter load
     - quads for one slice only, at most 40% of full load
   * - Macros in idle cycles
     - none enabled
   * - Cells
     - slice about 24,500, top about 27,600, total about 125,500 as placed
       (Planned size)

The slice port budget is 0.45 ns on inputs and outputs, because every slice port
is driven or captured by a top register within 60 um of its pin and by a
register inside the slice. Of the 1.084 ns left after setup uncertainty, the top
side then holds one register, at most 60 um of wire and a buffer within its
0.45 ns, and the slice side holds a buffer and a register within the remaining
0.63 ns. The rest on each side is margin for the difference between the two
levels' clock trees (the slice's tree starts after its own entry gate).
``clk_enable`` has the same budget but is checked against the entry gate's own
clock pin, which is earlier than the slice's registers.

Hold is repaired after routing, on the extracted wires, against SS and FF
together. Each corner's margin is added to the 8 ps hold uncertainty in that
corner's timing mode while hold buffers are placed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - SS margin
     - FF margin
     - Basis
   * - Slice
     - 10 ps
     - 6 ps
     - 8 ps of slack at SS, and the slice's timing views, which read hold
       inside the slice up to 4.4 ps better at FF than flat timing does
   * - Top
     - 10 ps
     - 6 ps
     - 8 ps of slack at SS, and the layout's reading of the input ports, up
       to 3.6 ps better than the sign-off's at FF

The slack asked at SS (8 ps) is the hold of release 1.0's successor less
10 ps. TT lies between the two corners and is not repaired on its own. At
the top a margin of 3 ps at FF left one input 0.7 ps short in the sign-off.
The layout reads some of the top's inputs up to 6.4 ps better than the
sign-off at SS, which leaves less than the SS margin on those paths; they
keep more than the target on the present layout only.

Power figures are taken at the typical corner (TT, 0.7 V, 25 C) from the
testbench's activity on the routed netlists with their parasitics: full load is
run ``workload``, idle is run ``idle`` and quarter load is run ``quarter``. The
register files and memories have no power model of their own, so their power is
estimated from their enable counts at the full-rate figures of Planned size,
and is kept apart from standard-cell power.

Planned size
~~~~~~~~~~~~

The plan's figure of about 114,000 placed cells took the top as about 14,000,
its synthesized logic alone. Placement adds port buffers, hold buffers, clock
cells and repair buffers to both levels, and most of all to the top, whose
long nets run beside and over the slices. The table gives the top's cells by
unit, synthesized and as placed, from ``scripts/cell_table.py`` on the layouts
of release 1.5 (slice GDS ``66ae6bc3``, top GDS ``9501d2ce``). A
combinational cell counts to the unit of the registers its output reaches
first; "ports" are cells that reach only output ports. The top's synthesis
reads the slice's slow view, so its count follows the slice's layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit of the top
     - Synthesized
     - Placed
     - Added
   * - Backing store (``u_backing``)
     - 4,946
     - 5,909
     - 963
   * - Register file (``u_regfile``)
     - 4,145
     - 4,295
     - 150
   * - Output registers (``u_outputs``)
     - 2,820
     - 3,229
     - 409
   * - Crossbar (``u_crossbar``)
     - 2,524
     - 3,250
     - 726
   * - Delivery logic under the four slices
     - 1,092
     - 1,875
     - 783
   * - L2 port with its fill queue (``u_l2``)
     - 900
     - 1,141
     - 241
   * - Bank busy flags (``u_bank_busy``)
     - 687
     - 718
     - 31
   * - Port logic
     - 685
     - 1,451
     - 766
   * - Completion router (``u_cpl_router``)
     - 568
     - 727
     - 159
   * - AXI4-Lite slave, input registers, gate controller, flush, resets
     - 594
     - 882
     - 288
   * - Top, standard cells
     - 18,961
     - 23,477
     - 4,516

Of the 4,516 cells that placement adds to the top, 544 are hold buffers, 299
clock tree and delay cells, 1,480 port buffers, one scan lockup latch and
2,334 repair cells (1,176 slew repair and 939 timing repair cells, 219
remapped gates and copies of tie cells), less the synthesized buffers that
repair removes. After the clock tree's setup repair, the top takes out each
slew buffer at the end of its tree whose sinks a larger driver of the same
kind and threshold voltage keeps within 225 ps on placement estimates (0.78 of
the 288 ps that repair on global routes keeps to), while the driver keeps its
setup slack or 25 ps; 585 of 696 went, and repair on global routes put about
630 back. Clock leaves that larger registers slow take larger drivers
(``runs/queue-gates-2.rst``). Up to 32 of the top's register bits share a clock gate, and
the layout builds a tree under each of its 215 gates; at eight bits a gate
synthesis gave 731 gates and 390 more cells. Three settings of the layout keep the
repair to what the limits need (``runs/repair-census-1.rst``,
``runs/area-1.rst``). The router's repair of nets among the slices and the
memories, which sharpens their edges against switching neighbours beyond any
limit, is off; on the top of ``make-signoff-4`` it had put in 3,590 of
4,194 slew repair cells. What switching neighbours then do to delay is
measured (``runs/crosstalk-2.rst``). At the top the ECO stage repairs the ends
that it puts more than 50 ps under zero in setup or 20 ps in hold, on the
extracted wires (``runs/queue-gates-1.rst``); the slice's layout leaves it. Placement keeps no
buffers of its own, which it put in before its cells were spread (3,044 at
the top, 1,652 in the slice). Each of
the slice's 221 output buffers is the smallest of ``BUFx4f``, ``BUFx6f``,
``BUFx8`` and ``BUFx12f`` whose edge stays within 60 ps at SS on the load that
the routed top puts on its pin (``flow/hiz_slice.port_loads``, the largest of
the four slices, 8.5 to 41.6 fF), and is kept, since these buffers drive the
top's long wires rather than the 10 fF of the slice's constraints. After
routing, SLVT cells whose paths keep 60 ps (slice) or 80 ps (top) of setup
slack at SS become LVT, one at a time, each kept while its paths keep 48 or
65 ps; the top reads that slack with switching neighbours. Slew repair
keeps 10% of the kit's limit of 320 ps in hand on global routes (repair to
288 ps), because slews grow from global to detailed routes; the sign-off's
slew check goes by the limit itself. The slice adds 1,973 to its 22,054
synthesized cells: 203 hold buffers, 151 clock cells, 529 port buffers and
1,201 repair cells. The placed cluster is therefore 4 x 24,027 + 23,477 =
119,585 cells. ``PENDING_ENTRIES`` stays at 16, its
value nearest the plan, since each further entry adds about 600 cells to every
slice.

Figures measured on the design (timing, area, cell counts, Vt mix, IR drop and
power) are recorded in runs/. The macro power figures are 1.2 mW for each 128x64
macro and 2.4 mW for each 256x128 macro at full rate. They are estimates from an
abstract model, and every SRAM power figure derived from them, scaled by the
measured enable counts, is an estimate.

Verification
------------

Testbench
~~~~~~~~~

The self-checking testbench drives the top level and needs the following.

- A reference model that keeps the stored depth and stencil of every pixel of
  every touched tile (the per-pixel truth) and the design's exact tile metadata
  as these rules define it. Quads of one tile are applied to the truth in their
  order at the slice: an accepted quad writes its covered pixels as the shader
  would (depth if the depth test and depth write are enabled, the pass
  operation if the stencil test is enabled), and an ambiguous quad is tested
  and written pixel by pixel as the RMW unit would.
- Models of the partners as *Quadrille-HIZ interface*, section Downstream
  contract, defines them: an L2 that starts from the cleared surface (or from a
  surface that the test loads before reset ends, which keeps the invariant), and
  an RMW unit with a 16-quad queue per lane. Both are reset with ``rst_n``.
- Checks of every result (tag, lane, order, verdict and shade mask) against the
  model and against the per-pixel truth, of every ambiguous quad's content, of
  the invariant on every tile, and of L2's contents against the model after a
  flush.
- The latency check on every hit that waits behind no older fill, pending-entry
  or credit wait, against the limit of 12 clocks.
- A check in every clock with ``scan_en`` low that each clock gate passes an
  edge exactly when its row under Clock gates holds. It reads the design's
  internal signals, so it is part of the project's own runs (``make bench``)
  and not of the bench that the sign-off runs, which keeps to the ports; so is
  the count that shows the joins at the starvation hold reach their clock.
- Figures from the workload run: quads per clock over the window in which
  every quad hits (4.0 for the cluster, 1.0 for each slice), the largest hit
  latency, and the cycle count.

The RTL holds assertions for intake-buffer overflow, request-queue overflow,
credit counters outside 0 to 16 and pending counts above 31.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run (``+test=``)
     - Content
   * - ``workload``
     - four quads per clock, every one a hit with a metadata write, after a
       warm-up that makes every tile resident. Gives the activity for power
   * - ``idle``
     - reset, configuration and no quads; no macro may be enabled once the
       clears have ended
   * - ``quarter``
     - full rate for one slice only
   * - ``mixed``
     - random quads, draw states and completion delays
   * - ``reset_start``
     - no traffic from reset until ready, then a bundle in the first clock that
       ``quad_in_ready`` is high, an end-of-burst drain, one completion, one
       credit and one draw-state write each delivered to a gated slice, and an
       AXI write to an idle cluster
   * - ``same_tile``
     - quads of one tile at gaps of 0, 1 and 2 clocks, including the
       sequences of DR-2 and DR-3, completions meeting quads, retires with
       quads of the tile in S1 to S3, and sixteen tiles of one slice pending
       at once, read from their entries and checked after the retires
   * - ``ambiguous``
     - a stream of ambiguous hits with prompt credits, measuring one quad per
       clock per slice (DR-4), then all pending entries held with a stream of
       hits at one quad per clock and ambiguous quads that squash at full input
       rate (DR-5, SR-5), and, with the other entries held, an entry freed with
       a quad of its tile in S1 and taken by another tile at the next edge
       (MC-5), a flagged entry above entries that are flagged again before
       every gap (MC-6), and entries flagged by the last of two completions
       while ambiguous quads of other tiles fill S3. Then, on slice 0, a
       flagged entry while other tiles are made pending, completed and joined
       by accepted quads one join every six clocks (MC-7), and the round-robin
       choice with each of the 16 entries in turn as the waiting one while the
       others stay flagged; the waiting tile's next ambiguous quad reaches S3
       192 clocks after its flag is set, and an entry that has not retired by
       then shows in the verdict of a later quad. Last, on each slice a lone
       flagged entry is retired by a joined hit at each clock in turn, from
       before its flag to after its held gap, with no quad behind the join;
       one of these joins comes in the clock that sets the starvation hold,
       and the slice must still issue the next quad
   * - ``bundle``
     - bundles with two, three and four quads for one slice, checking the
       latency of each (DR-6), and retires that join an accepted quad of their
       tile within four-quad bundles
   * - ``decision``
     - every row of the decision tables, every anchor pixel and slope
       exponent, against the per-pixel truth (DR-11, SR-1), a stencil change
       without a depth change, and a quad with mask 0. Then the replacement
       rules: a pending tile in each of the 16 entries never chosen as a
       victim, the pseudo-LRU victim read through ``MISSES`` after every order
       of use that matters on every slice, and two tiles that share a
       backing-store word's index
   * - ``core_reset``
     - ``rst_n`` in mid-traffic with the partners reset with it, an access in
       the first clock after it ends, and the injection of a stray completion,
       a stray fill and an excess credit (DR-7)
   * - ``flush``
     - the victim choice in a full set, a flush during an outstanding fill
       and while tiles are pending, with L2 checked afterwards (DR-8), and
       evictions of both halves of one backing-store word on consecutive
       clocks (DR-9, MC-4). Then the pending table: a stray completion on
       each slice in turn and on all four at once, read through ``ERR_CPL``
       and ``ERROR``, 32 ambiguous quads of one tile with their completions
       held, and each entry's live bounds after allocation, update and last
       completion probed at their edge
   * - ``axi_reset``
     - ``s_axi_aresetn`` alone during traffic and during a register access, an
       access in the first cycle after it ends, and draw-state writes with the
       bank busy flags (SR-4)
   * - ``l2_fill``
     - eight bundles of four cold misses, one quad per slice, with each fill
       offered 20 clocks after its read header, then random quads with
       conflicts in both cache levels against an L2 that holds
       ``l2_req_ready`` low while one of its fills is offered and not taken,
       with fills 1 to 6 clocks after their headers. Every run checks that
       ``l2_fill_ready`` is low only in a core reset, and a watchdog fails a
       run in which no quad is answered for 3,000 clocks
   * - ``stray_cpl``
     - on each slice, a tile with an accepted and then an ambiguous quad whose
       completion is held, then completions for a tile of the same slice with
       no entry: dropped and counted, ``STATUS.idle`` 0 while the completion is
       owed, and a flush that does not walk until it is released; also strays
       with nothing owed
   * - ``credit_edge``
     - on each lane with all 16 credits, an excess credit 4 to 1 clocks before
       an ambiguous quad's departure and in its clock, each dropped and counted
       at once, and one in the clock after, which the quad's credit matches

The miss in a full-rate stream to one slice (DR-10) is part of ``mixed``, and the
deliveries to a gated slice (DR-1, SR-6) are part of ``reset_start``. The sign-off's
bench takes at most 12 runs, so it runs ``l2_fill``, ``stray_cpl`` and
``credit_edge`` in the simulations of ``mixed``, ``flush`` and ``core_reset``,
after them (``+then=``).

Protocol models
~~~~~~~~~~~~~~~

The metadata protocol is model-checked in Murphi. The models are kept in
``model/`` and run by ``make model``, outside CI. The message model covers one
pair of slices sharing a backing-store word, the backing store with its
read-merge-write window, and L2. The pipeline model covers one slice cycle by
cycle with its forwarding registers, pending table and intake buffer, and only
the stalls and bypasses stated here: the S3 correction of the pending search,
completions meeting quads in one clock, squash and replay, and the retire with
its valid masks, joined quad, round-robin choice and starvation hold. Both check
that tile bounds stay conservative, that no message arrives unexpected, that
order is kept and that nothing deadlocks.

The models found seven counterexamples, each a row of *Quadrille-HIZ design
review* (MC-1 to MC-7): the stale forwarding register of SR-3, the retire that
lost a same-tile update of SR-2, the starved retire under a one-clock hold with
the earlier retire rule, the missing backing-store interlock of DR-9, a quad
that took another tile's freed and reallocated entry when its S2 match was not
masked with the valid entries, with two entries a marked entry that lost the
held gap to a lower entry marked later, and a marked entry whose wait was
prolonged by the joined retire of another entry. MC-1 to MC-7 are also
testbench cases. ``make model`` checks one pending entry and
``make model-long`` two. With two entries and the depth levels of the first,
the rules stated here pass, without round robin the model stops on MC-6, and
with a joined retire restarting the count it stops on MC-7 when plain quads
come at three depths. The models pass with every rule stated here. Their
sizes, run times, what they leave out (misses and fills in the pipeline model,
reset and stencil in the message model, one pixel per tile) and what their
writing required deciding are given in *Protocol models* (in ``model/``).
