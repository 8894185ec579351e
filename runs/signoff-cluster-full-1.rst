First whole sign-off of the top
===============================

Run ``signoff-cluster-full-1`` is ``signoff run signoff/hiz_cluster.toml -j 4``
on ``layout-cluster-4`` with the slice of ``layout-slice-4`` (RTL frozen at
``b4ddd5b``, checkout of commit ``f436743``). It took 80 minutes, 21 of them in
the top's DRC.

.. code-block:: text

   PASS  lock placement size grid design crossings lvs equiv parasitics electrical
         slack corners macros constrained sdc exceptions clocks bench rtl power
         routing coverage ir gatesim drc goals                          (26 checks)
   FAIL  structure    3 of 6 items passed
         fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0_0
         fail constant_output: 14 constant outputs not listed ...: l2_req_data[116], ...
         fail unread_input: 34 unread inputs not listed ...: cpl_data[78], ...
   FAIL  mutants      all: 73.333 % (at least 85), 22 of 30 caught
                      control: 65 % (at least 70), 13 of 20 caught
   FAIL  levels       hiz_slice: build/signoff/hiz_slice/report.json says FAIL
   OPEN  record
   SIGNOFF FAIL hiz_cluster (not signed off)

==============================  ==========================
Figure                          Value
==============================  ==========================
Setup slack, SS / FF            +0.022 / +0.244 ns
Hold slack, SS / TT / FF        +0.012 / +0.016 / +0.010 ns
Shift mode, setup at SS         +4.828 ns (10 ns period)
Clock latency, skew, port skew  646 ps, 59 ps, 38 ps
Power, workload at TT           176.4 mW (slices and memories 167.8, estimate)
Static IR drop                  1.29% (limit 1.8%), with the slices' own power
Coverage, lines and branches    99.2%, 97.6%
Router violations, DRC          0, 0 beyond the stock rules
Placed cells, all levels        135,704 placed (107,042 logic cells)
==============================  ==========================

Diagnosis and what followed
---------------------------

- ``structure``: the reserved input and output bits of the interface (the
  completion's bits 95:78, the L2 words' bits 127:116, the AXI byte offsets
  and the low bit of BRESP and RRESP) and the lockup latch of the top's first
  chain had no ``[[allow]]`` entry, since the top's structure had not been
  judged before. Commit ``58ca057`` lists them with their reasons; ``signoff
  run --only structure`` then passed 7 of 7.
- ``levels``: the slice's whole run of the time (``signoff-slice-full-2``)
  had failed its mutant check. The slice's mutants pass since the bench
  cases of ``56ac1eb`` (``runs/mutants-1.rst``).
- ``mutants``: this run used the bench as of ``f436743``, before the cases of
  ``1084f1b`` and ``56ac1eb``. Its survivors lie in both levels: the slices'
  pending table and cache (query of pending ways, LRU tree, tag write set), and
  the top's completion router, completion error counter, gate controller
  and a backing-store read bit. The run with the new bench is
  ``mut-top-1`` (``runs/mutants-1.rst``).

The top's whole run was not repeated after these changes; the README gives
which checks were run again alone.
