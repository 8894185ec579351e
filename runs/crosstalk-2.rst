Crosstalk: three attempts at protection
=======================================

Run ``crosstalk-2`` is ``make crosstalk`` on four pairs of layouts, with
``scripts/crosstalk.tcl`` as of commit ``a739c08``, which reads the
parasitics before the constraints (in ``crosstalk-1`` the constraints came
first and picked the port budgets' reference registers on unloaded clock
nets, so the port paths read a few ps apart from the sign-off; the coupled
losses of nets are the same). Each reading is the layout tool's, one corner a session,
plain (no crosstalk) and coupled (the hook ``coupling_reading``),
as ``runs/crosstalk-1.rst`` describes. The layouts:

- release 1.1 (``05113a2``), noise cures off;
- attempt A, the noise cures on: the layouts of ``make-signoff-4``
  (``5d76208``), built before ``6fe685f`` turned the cures off, and otherwise
  with release 1.1's flow but for placement's own buffering;
- attempt B, repair on the coupled reading: a trial branch of ``dfe7613``
  (before the per-corner hold margins) with the coupled reading of the hook
  ``coupling_reading`` in every stage of both levels and the noise cures on; its
  slice had the stock output port buffers, since the placement script of
  ``dfe7613`` had not yet taken the top's loads;
- attempt C, double spacing: ``CROSSTALK_NDR_LENGTH 60`` at the top of
  ``a0beaad`` (``flow/route.tcl``), which gave 1,565 nets whose pins' box is
  60 um or longer and crosses a slice or a memory a rule of twice the
  layers' spacing (``create_ndr -spacing *2``, ``assign_ndr``).

Worst slack in ps, coupled (plain in brackets), and placed cells:

.. code-block:: text

   level  reading      release 1.1        A: cures on        B: coupled repair   C: double spacing
   top    SS setup     -131.0 (+72.1)     -186.2 (+40.6)       +2.6 (+67.1)      -468.2 (+16.7)
   top    SS hold       -33.3 (+2.8)       -13.5 (+18.7)      +21.2 (+36.5)       -49.0 (-14.3)
   top    FF hold       -29.4 (+2.9)       -24.0 (+7.0)       -12.0 (+13.7)       -81.9 (-61.0)
   top    cells         23,199             27,305             29,327              24,469
   slice  SS setup      -87.1 (+37.1)     -113.7 (+31.1)      +44.3 (+89.9)
   slice  SS hold       -38.5 (+19.1)      -33.7 (+18.1)      +16.1 (+28.8)
   slice  FF hold       -34.5 (+4.1)       -34.5 (+5.1)        -3.6 (+5.6)
   slice  cells         23,984             24,487             24,830

Attempt A lowers the top's hold losses but not its setup loss: the cures
that need no aim (resets, inputs of blocks, wires over blocks) sharpen edges,
and the coupled reading moves the timing windows of long nets all the same.
It costs 4,106 cells at the top.

Attempt B meets the coupled reading at SS at both levels, and misses FF hold
by 12.0 ps at the top (2 ends) and 3.6 ps in the slice (7 ends). It costs
6,128 cells at the top (2,139 of them hold buffers, against 278) and 846 in
the slice, and 33.81 mW of standard-cell power at full load (top 8.64 mW,
slices 6.27 to 6.31 mW; ``make power-ratios`` on the trial's layouts), which
misses the power target as well as the top's cell target of 24,000.

Attempt C made things worse. Detailed routing took 24 minutes against 17 s, and
at global route the top read -139 ps of setup at SS; the rule's nets took
longer ways round the blocks' pins. Its figures are from the routed database
before the ECO stage (``6_route.odb`` with that stage's first extraction; this
run read them with the earlier script, constraints first), since the ECO's
reroute of its repairs left 4,547 faults of the layout, which stopped the
extraction (``RCX-0577``). No hold was repaired yet, so its hold figures say
nothing of the rule. Its 1,565 spaced nets cost 761 more cells than the same
top without the rule.

The best of the three is B, and what limits it is the top's cell target: the
coupled reading's losses at the top lie on every long net, over the blocks
and into them, and on the dense logic between them (median 21 ps at SS,
``crosstalk-1``), so repair on it buffers most of the top's inputs and long
nets again. Release 1.2 keeps the noise cures off and does not repair on the
coupled reading; its own reading is in ``runs/release-3.rst``.

Not measured: as in ``crosstalk-1``, glitch height on quiet nets, TT, and
crosstalk inside a slice as the top sees it. The coupled reading is the
layout tool's model, which the sign-off does not check.
