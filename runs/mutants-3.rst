The round robin's survivor and the retire-order check
=====================================================

Survivor 1 of the slice's draw (run ``signoff-slice-full-4``) is a fault in the
pending table's retire choice, at line 237 of ``rtl/hiz_slice_pending.sv``. The
sign-off report lists it as bit 3 of the B input of a 10-bit multiplexer in the
logic of ``retire_high``. That multiplexer belongs to the loop pass for entry
6, whose inputs cover entries 6 to 15, so bit 3 is entry 9. When entry 6 can
retire below the start (start 7, 8 or 9) and entry 9 is the first entry at or
after the start that can retire, entry 9 drops out of the candidates at or
after the start and the lowest entry that can retire is taken instead. Only the
order of retires changes, which the sign-off's bench, seeing the ports alone,
does not tell apart from the rule (*Quadrille-HIZ specification*, Retire).

The retire-order check
----------------------

``tb/hiz_retire_check.sv`` is bound into the bench of the project's own runs
through ``BENCH_CHECKS``, beside the clock-gate check. On every slice it acts
at every edge of the pending table's clock. It keeps its own start, 0 after
reset and moved to the entry after each retire into an empty S3, never by a
joined retire. From the entries able to retire (``retire_ready``) it takes the
first one at or after that start, wrapping, and compares it with the entry
whose valid flag falls at that edge, read 1 ps after the edge. It also compares
the design's ``retire_start`` with its own start in every clock. The design's
selection signals are not read. A mismatch is a scoreboard error, so the run
ends in BENCH FAIL. After a wrong retire the check's start follows the entry
actually freed, so one wrong retire gives one error.

At the end of each run the check prints, per slice, the retires, those into an
empty S3, and the retires with entries able to retire both below and at or
after the start, which is the case the survivor changes. It also prints which
entries the rule took in those retires. These lines follow the verdict, so they
begin with a hyphen and a space, which the bench's verdict rule skips.

Runs
----

Run ``bench-order-1`` is ``make bench BENCH_DIR=/var/cache/h4-build/tb`` on
commit ``2873885`` with the check added. The build took 26.6 minutes, the
twelve runs 2.25 s, and every run ended in BENCH PASS.

=========  ==========================================  =================================
Run        Retires with entries below and at or after  Entries taken in them
           the start, slices 0 / 1 / 2 / 3
           (all retires)
=========  ==========================================  =================================
ambiguous  615 / 21 / 0 / 0 (1031 / 108 / 21 / 25)     3 to 15 on slice 0, 8 to 15 on
                                                       slice 1
mixed      0 / 1 / 2 / 2 (197 / 198 / 251 / 199)       3 on slice 1, 3 and 4 on slice 2,
                                                       1 and 2 on slice 3
=========  ==========================================  =================================

The other ten runs give no such retire on any slice (``workload``, ``idle`` and
``quarter`` none at all). Every slice reaches the case, but slices 2 and 3 only
twice each, both in ``mixed``. Entry 0 can never be taken in such a retire,
because with the start at 0 no entry lies below it.

Faults applied by hand
----------------------

A scratch copy of the RTL outside the repository takes the fault from two
plusargs. After the loop pass for entry p, and only when entry p can retire,
bit b of the candidates at or after the start is cleared. The survivor is
p = 6, b = 9. With b = p = k the fault is "entry k is never taken at or after the
start". All 136 faults with b at or above p were run through the twelve runs,
once with the new check (``order-faults-1``) and once with the clock-gate check
alone (``order-faults-2``). Both builds are unoptimised (``-O0``), and without
a fault both pass every run with the same counts as ``bench-order-1``.

=============================  =======================  ===================================
Faults                         Clock-gate check alone   With the retire-order check
=============================  =======================  ===================================
Survivor (p = 6, b = 9)        every run passes         ``ambiguous`` fails, 36 errors
Entry k never taken (b = p)    13 of 16, k = 3 to 15,   15 of 16: k = 1 and 2 by ``mixed``,
                               by ``ambiguous``         3 and 4 by ``mixed`` and
                                                        ``ambiguous``, 5 to 15 by
                                                        ``ambiguous``
All 136                        94 caught                116 caught
=============================  =======================  ===================================

The first error of the survivor with the check:

.. code-block:: text

   ERROR 1: cycle 18618: slice 0: entries 0000000000000001 freed, the rule takes entry 9
   (able to retire 1111111001111111, start 9, S3 empty)

The check caught 22 faults that pass every run without it. Four of them, (0, 1),
(0, 2), (1, 1) and (2, 2) as (p, b), are caught by ``mixed`` alone, and the
other 18, the survivor among them, by ``ambiguous`` alone.

The start comparison was seen to fail with a second scratch fault, a joined
retire that moves the start as a retire into an empty S3 does. ``mixed``
failed with 14 errors, ``ambiguous`` with 418 and ``bundle`` with 122, and
every error message printed was a start mismatch.

Faults the check does not catch
-------------------------------

Twenty of the 136 faults pass every run with the check. One of them, p = b = 0,
changes nothing, because entry 0 is at or after the start only when the start
is 0, and the fallback choice then takes entry 0 as well. The other 19 have b
one or two above p.

.. code-block:: text

   p, b:  1, 2   4, 5   4, 6   5, 6   6, 7   6, 8   7, 8   7, 9   8, 9   8, 10
          9, 10  9, 11  10, 11  10, 12  12, 13  12, 14  13, 14  13, 15  14, 15

Each needs entry p able to retire with the start at p + 1 or p + 2, that is,
entry p flagged again after its own retire into an empty S3, or still flagged
after such a retire of entry p + 1, while entry b can retire and no entry from
the start up to b - 1 can. No run of the bench drives that, and the bench's
runs were not changed for this record. These 19 remain a listed miss.

The sign-off's draw
-------------------

The check runs only in the project's own runs (``make bench``). The sign-off's
bench is that of the design's bench files, which may not name signals inside
the design, so the sign-off's own draw still keeps survivor 1. No sign-off run
was made for this record.
