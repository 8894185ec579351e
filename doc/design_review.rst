Quadrille-HIZ design review
===========================

The plan was reviewed twice before design work, against the requirements, by
working concrete cases through it. The first review found DR-1 to DR-13 and the
second SR-1 to SR-6. Each fault held for the plan as it then stood, and each fix
is part of *Quadrille-HIZ specification*. The last column names the testbench
run (``+test=NAME``) or the flow step that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The clock gates closed after reset, which stopped the tag and
       backing-store clears, so ``quad_in_ready`` never rose. Completions,
       credits and draw-state writes sent to a gated slice were lost, and an
       AXI write to an idle cluster never arrived.
     - serious
     - Every gate stays open until the clears end. A slice gate follows the
       slice's busy flag and opens one clock before every delivery. The root
       gate follows every unit, the output transfers and AXI requests.
     - ``reset_start``, ``idle``
   * - DR-2
     - A quad searched the pending table in S2 in the clock in which S3
       allocated its tile's entry, found none, and its accepted update stayed
       out of the union. The last completion then set bounds that excluded a
       written pixel.
     - serious
     - A pending tile's live metadata sits in its entry, the S2 search is
       corrected in S3, and a completion changes its entry in its arrival clock
       together with any quad change of that clock.
     - ``same_tile``, pipeline model
   * - DR-3
     - The fast-path union was cleared at each ambiguous quad, so a quad
       accepted between two ambiguous quads of a tile was missing from the
       bounds after the second completion.
     - serious
     - The union runs from allocation until the entry is freed, and each
       completion includes every quad accepted before its ambiguous quad was
       sent (downstream contract).
     - ``same_tile``, message model
   * - DR-4
     - Eight credits against a credit loop of about 10 clocks held an
       all-ambiguous stream to 0.8 quads per clock per lane or less.
     - serious
     - 16 credits per lane. The loop is counted in the specification.
     - ``ambiguous``
   * - DR-5
     - Every quad reserved a pending entry and a credit before leaving S2. With
       23 of 24 entries held, hits ran at one per two clocks, and with 24 they
       stopped.
     - serious
     - Nothing is reserved before S3. An ambiguous quad without an entry or a
       credit is squashed with the younger quads and waits in S1.
     - ``ambiguous``
   * - DR-6
     - The latency count left out the 60 um capture register and the slice
       queue, and completions took pipeline slots, so a bundle of four quads for
       one slice followed by another took 14 clocks.
     - serious
     - Recounted as 8 clocks plus 3 for four quads to one slice. I0 holds the
       bundle, so no top queue exists, and completions take no slot. A hit
       behind an older miss is outside the limit.
     - ``bundle`` (fails: up to 17 clocks behind a retire hold, see MC-3),
       ``workload``, latency check in every run
   * - DR-7
     - With L2 and the RMW unit running across a core reset, an old fill
       matched a new read, a write header lost its data beat, credits exceeded
       16, and completions and credits were captured during reset.
     - serious
     - The partners are reset with ``rst_n``, nothing is taken during reset,
       and stray fills and excess credits are dropped and counted.
     - ``core_reset``, with error injection
   * - DR-8
     - A flush found the pending tables empty while quads waited for a fill,
       walked the sets, and lost the changes the waiting quads made afterwards.
     - serious
     - The walk starts only when I0, the crossbar and every slice are idle and
       every pending table is empty and retired.
     - ``flush``
   * - DR-9
     - Evictions of both tiles of one backing-store word on consecutive clocks
       each read the old word, and the second write lost the first tile's
       bounds.
     - serious
     - A request waits while its index has a read-merge-write in flight or a
       fill outstanding.
     - ``flush``, message model
   * - DR-10
     - With ``quad_ready`` registered at both ends, quads sent in the clocks
       after a miss overwrote S1 and were lost.
     - serious
     - An intake buffer in front of S1, since replaced by the replay buffer of
       SR-5.
     - ``flush`` (a miss in a full-rate stream)
   * - DR-11
     - Stencil EQUAL on a non-constant tile with a pass-all depth range matched
       no row of the outcome table.
     - minor
     - Rows for an unknown stencil result added.
     - ``decision``
   * - DR-12
     - The cell budget counted synthesized cells, while hold buffers on about
       2,300 macro inputs raise the placed count well above it.
     - minor
     - ``PENDING_ENTRIES`` and the outline are set from the placed count.
     - first placement and first routed run, recorded in runs/
   * - DR-13
     - The top's flops in three chains gave chains more than twice as long as
       a slice's.
     - minor
     - The top has 11 chains, none longer than a slice's, and the ``axi_clk``
       flops join one behind a lockup latch.
     - scan shift simulation, floorplan and scan check
   * - SR-1
     - The quad could not carry every legal plane. ``z0`` was the depth at the
       top-left pixel, which may be uncovered and outside the 24-bit range, and
       the slopes were limited to 32768 depth units per pixel.
     - serious
     - ``z0`` is the depth at the anchor (lowest-numbered covered) pixel, the
       slopes are scaled by ``2^slope_exp``, and the quad's range is widened
       outward by ``2^slope_exp`` sixteenths.
     - ``decision``
   * - SR-2
     - A retire freed an entry while a quad of its tile was in S2 or S3, and
       that quad's update was lost.
     - serious
     - A retire waits for a clock with no S4 write and no quad of its tile in
       S1 to S3, and after 8 clocks of waiting S1 holds issue until the
       retire fires (MC-3).
     - ``same_tile``, pipeline model
   * - SR-3
     - An old copy in a forwarding register took priority over a newer pending
       entry that a completion had changed.
     - serious
     - Every S3 update loads the first forwarding register, and a completion
       updates or invalidates every forwarding register that holds its tile.
     - ``same_tile``, pipeline model
   * - SR-4
     - A draw-state bank could be rewritten while quads naming it had been
       accepted but not yet decided.
     - serious
     - Per-bank busy flags in ``STATUS``, and the rule that software writes a
       bank only while its flag is clear.
     - ``axi_reset``
   * - SR-5
     - The 4-entry skid buffer overflowed when a squash in S3 met full-rate
       input.
     - serious
     - An 8-entry replay intake buffer keeps every quad until it commits,
       ``quad_ready`` is high while 5 entries are free, and an assertion fires
       on overflow.
     - ``ambiguous``, ``mixed``, assertion in every run
   * - SR-6
     - A slice's clock could stop after a delivery had woken it but before the
       slice had processed it and raised its busy flag.
     - serious
     - The slice gate stays open for 4 clocks after every delivery, and the
       busy flag covers captured inputs not yet processed.
     - ``reset_start``
   * - MC-1
     - Pipeline model, plan's rules: quads A (accepted), B (ambiguous) and C
       on one tile in consecutive clocks. B's pending update did not load the
       first forwarding register, so the second still held A's bounds, outranked
       the entry, and C was accepted over B's pixel.
     - serious
     - Same fix as SR-3. The model passes with it.
     - ``same_tile``, ``make model``
   * - MC-2
     - Pipeline model, plan's retire rule: a completion marked the entry while
       B was in S1, the entry retired with B in S2 and was freed, and B's
       update went to a freed entry.
     - serious
     - Same fix as SR-2. The model passes with it.
     - ``same_tile``, ``make model``
   * - MC-3
     - Pipeline model, a one-clock hold for a starved retire: one quad of the
       tile every third clock keeps a quad of it in S1 to S3 in every clock,
       so the retire never fires and a flush never starts.
     - serious
     - The retire fires in any clock with S3 empty, with the pending match
       masked with the valid entries in S2 and S3 (MC-5), so a one-clock hold
       after 8 clocks of waiting suffices. The model passes with it. The
       earlier fix, a hold until the retire fired, delayed hits behind it by
       up to four clocks and broke the 12-clock limit for a four-quad bundle.
     - ``same_tile``, ``make model``; ``bundle`` fails
   * - MC-4
     - Message model without the interlock: an eviction's merge is in flight
       when the same slice's read miss sees a clean word and skips the
       write-back, and a later fill returns stale metadata.
     - serious
     - Same fix as DR-9. The model passes with it.
     - ``flush``, ``make model``
   * - MC-5
     - Pipeline model, retire with quads of its tile in S1 and S2 and no valid
       mask on the S2 match: the retire freed T's entry while C of T was in
       S1, B of another tile allocated the entry at the next edge, and C took
       it as its own and wrote its accepted update into it.
     - serious
     - The match is masked with the valid entries in S2 and again in S3,
       because without the S3 mask MC-2 recurs. The model passes with it.
     - ``ambiguous``, ``make model``
   * - MC-6
     - Pipeline model with two entries and the retire taking the lowest
       index: entry 1 was marked, and entry 0 retired first as the lower
       index, was taken again by its tile's ambiguous quad, was marked just
       before the held gap and took that too. Each retire restarted the
       counter, and entry 1 waited past twice the single-entry bound. If this
       repeats at every gap, entry 1 never retires and a flush never starts.
     - serious
     - Round robin from the entry after the last retire. The model with two
       entries passes with it and stops on this case without it.
     - ``ambiguous``, ``make model-long``
   * - MC-7
     - Pipeline model with two entries and plain quads at three depths: an
       entry lost a held gap to the other entry by round robin, the other
       entry was taken again by its tile and retired joined with an accepted
       quad of that tile in S3, and the join restarted the counter, so the
       first entry waited past twice the single-entry bound. A joined retire
       restarts the counter and moves the pointer whatever entry waits, so
       joins of other entries no more than 8 clocks apart keep a marked entry
       from every held gap.
     - serious
     - Fixed after RTL freeze (commit ``fa4da32``): only a retire into an empty
       S3 restarts the counter and moves the pointer; the model passes in that
       configuration. The testbench's clock-gate check then found that the
       pending table's gate could close with the one-clock hold set, when the
       flag that had set it was cleared in the same clock by a joined retire
       or an ambiguous quad of the tile; the slice then stopped issuing. The
       gate now stays open while the hold is set.
     - ``ambiguous`` (MC-7 joins, round robin over 16 entries, joins at
       the hold on every slice), ``make model-long``
   * - AR-1
     - Change after the review: the slice reads all four data macros with the
       tag macro in S1, because a read of the hit way alone would drive the
       data macros' enables from the tag compare, not from a register.
     - minor
     - Accepted. Each hit enables five register files instead of two, which
       the power figures include.
     - ``workload`` (macro enable counts)
