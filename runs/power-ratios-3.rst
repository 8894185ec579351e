Power from the bench, with windows and macro enables
====================================================

Run ``power-ratios-3`` is ``make power-ratios BUILD=/var/cache/h1-build
POWER_SIM_THREADS=3`` on the routed layouts in ``/var/cache/wt2-build/hiz_slice``
and ``/var/cache/wt2-build/hiz_cluster`` (commit ``1080ea0`` with the power
check's own scripts changed and not yet committed; netlist digests slice
``0cabae5e83b23680``, top ``d65fbf6e1066f3a0``). The bench's ``workload``,
``idle`` and ``quarter`` runs went through Verilator on both routed netlists,
and OpenSTA computed standard-cell power at the typical corner (TT Liberty of
all three Vt flavours, 1.111 ns) with each level's SPEF. The gate-level bench
took 11 minutes to build, the runs 77 s and the power analyses 512 s. The
report is ``power/summary.txt`` in the build folder.

.. code-block:: text

   run         std-cell mW  macro mW (est.)  total mW  activity
   workload         32.887           28.800    61.687    100.0%
   idle              0.643            0.000     0.643    100.0%
   quarter          10.918            7.200    18.118    100.0%

   idle / full, std-cell           2.0%  (limit 15%)
   quarter / full, total (est.)   29.4%  (limit 40%)
   quarter / full, std-cell       33.2%  (limit 40%)
   idle clocks with a macro enabled 0 of 1500  (limit none)
   POWER RATIOS PASS

The unchanged check was run on the same layouts first. Its build and runs gave
the same windows, and the unchanged script, run with ``--reuse`` on its dumps,
gave the same standard-cell figures (32.887, 0.643 and 10.918 mW).

Windows
-------

Edges are the rising edges of ``clk`` from time zero, and a window holds its
first edge up to its end, exclusive.

========  ==========  =========  ========  ========  ======  ===================================================
Run       First edge  Last edge  From ns   To ns     Clocks  Why it is representative
========  ==========  =========  ========  ========  ======  ===================================================
workload  795         2794       882.134   3104.134  2000    four quads per clock since edge 610 and four
                                                             results per clock since edge 619, both in every
                                                             clock of the window
idle      565         2064       627.159   2293.659  1500    102 clocks after the last register access, 105
                                                             after the last configuration transfer and 299
                                                             after the post-reset clears' last macro enable
quarter   781         2780       866.580   3088.580  2000    one quad per clock to ``u_slice0`` since edge 584,
                                                             one result per clock since edge 593
========  ==========  =========  ========  ========  ======  ===================================================

No window holds an edge in reset, with a register access, in test mode or
with a configuration transfer. The load windows start at least 176 clocks after
their rate was reached, against 12 clocks that fill the pipeline.

At full load the top took 8000 quads in 2000 clocks, four in every clock. The
bench counted 8000 results, all accepted and all 8000 hits timed. Each slice
took one quad and gave one result per clock (2000 each), wrote a data macro
2000 times and sent no backing-store request, and got no fill. In quarter load
only ``u_slice0`` took quads, 2000 hits with 2000 metadata writes.

Macro enables
-------------

An enable is a read or write port enabled at an edge of its clock. The RAMs
of the backing store were enabled in no window, and no macro was enabled in
the idle window.

============================================  ========  ====  =======
Instance                                      Workload  Idle  Quarter
============================================  ========  ====  =======
``u_slice0/u_cache.u_tags.u_macro``           2000      0     2000
``u_slice0/u_cache.g_way[0].u_data.u_macro``  4000      0     4000
``u_slice0/u_cache.g_way[1].u_data.u_macro``  2000      0     2000
``u_slice0/u_cache.g_way[2].u_data.u_macro``  2000      0     2000
``u_slice0/u_cache.g_way[3].u_data.u_macro``  2000      0     2000
``u_slice1/u_cache.u_tags.u_macro``           2000      0     0
``u_slice1/u_cache.g_way[0].u_data.u_macro``  4000      0     0
``u_slice1/u_cache.g_way[1].u_data.u_macro``  2000      0     0
``u_slice1/u_cache.g_way[2].u_data.u_macro``  2000      0     0
``u_slice1/u_cache.g_way[3].u_data.u_macro``  2000      0     0
``u_slice2/u_cache.u_tags.u_macro``           2000      0     0
``u_slice2/u_cache.g_way[0].u_data.u_macro``  4000      0     0
``u_slice2/u_cache.g_way[1].u_data.u_macro``  2000      0     0
``u_slice2/u_cache.g_way[2].u_data.u_macro``  2000      0     0
``u_slice2/u_cache.g_way[3].u_data.u_macro``  2000      0     0
``u_slice3/u_cache.u_tags.u_macro``           2000      0     0
``u_slice3/u_cache.g_way[0].u_data.u_macro``  4000      0     0
``u_slice3/u_cache.g_way[1].u_data.u_macro``  2000      0     0
``u_slice3/u_cache.g_way[2].u_data.u_macro``  2000      0     0
``u_slice3/u_cache.g_way[3].u_data.u_macro``  2000      0     0
``u_backing.g_macro[0].u_ram.u_macro``        0         0     0
``u_backing.g_macro[1].u_ram.u_macro``        0         0     0
``u_backing.g_macro[2].u_ram.u_macro``        0         0     0
``u_backing.g_macro[3].u_ram.u_macro``        0         0     0
============================================  ========  ====  =======

Every quad reads the tag macro and all four data macros and writes the data
macro of its way. The four tiles of each slice sit in way 0, which is
therefore read and written in every clock.

Estimates and what was not measured
-----------------------------------

- Macro power is each macro's enables per clock times 1.2 mW (128x64) or
  2.4 mW (256x128), the specification's figures at one access every clock.
  Counted this way the written data macros stand at twice that figure. Counting
  a clock with both ports enabled once gives 24.0 mW at full load, 6.0 mW in
  quarter load and a quarter ratio of 29.7%, which is printed and not checked.
- Hits are read from the slice ports (no backing-store request or fill) and
  from the bench's own count, since the routed netlist has no cache hit signal.
  The metadata written was not compared with the old value.
- The windowed runs stop at the window's end, so the load after it was not
  observed.
- The SPEF is the flow's SS extraction, the simulation has zero delay (no
  glitch power), and the macros' own Liberty power is not used.

The new parts of the check were seen to fail on a workload window moved into
the warm-up (4 backing-store reads and 4 fills in each slice), an idle window
moved over the configuration writes, a window log missing one macro, and an
idle macro enable fed to the verdict (*Own checks*, section Power ratios).
