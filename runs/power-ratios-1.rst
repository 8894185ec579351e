Idle and quarter-load power
===========================

Run ``power-ratios-1`` is ``make power-ratios`` on the routed netlists of
``layout-slice-4`` and ``layout-cluster-4`` (commit ``3c2baaa``; netlist
digests slice ``0b3254bd0c4c80ea``, top ``c679052b236767ff``). The bench's
``workload``, ``idle`` and ``quarter`` runs went through Verilator on the
netlists, and OpenSTA computed power at the typical corner (TT Liberty of all
three Vt flavours, 1.111 ns) with each level's SPEF. The build took 8 to 9
minutes, the three runs about 76 s and the power analysis about 10 minutes.

.. code-block:: text

   run                     window ns  clocks  std-cell mW  macro mW (est.)  total mW  activity
   workload         882.134-3104.134    2000       33.514           28.800    62.314    100.0%
   idle             627.159-2293.659    1500        0.649            0.000     0.649    100.0%
   quarter          866.580-3088.580    2000       11.188            7.200    18.388    100.0%

   idle / full, std-cell           1.9%  (limit 15%)
   quarter / full, total (est.)   29.5%  (limit 40%)
   quarter / full, std-cell       33.4%  (limit 40%)
   idle clocks with a macro enabled 0 of 1500
   POWER RATIOS PASS

At full load the top's own cells take 8.70 mW and each slice 6.2 mW. In idle
the slices draw leakage only (0.024 mW each), because their entry gates are
closed, and the top keeps 0.55 mW in its ungated input, AXI and gate-control
logic. In quarter load ``u_slice0`` draws its full 6.18 mW and the other
slices 0.033 mW each.

Estimates and what was not measured
-----------------------------------

- Macro power is the enabled accesses per clock times 1.2 mW (128x64) and
  2.4 mW (256x128), the specification's figures at one access every clock. It
  is an estimate, and the macros' own Liberty power is not used here (the
  sign-off's power check adds it, which is why its slice figure of 37.1 mW is
  higher than 6.2 mW of cells and 6.0 mW of macro estimate).
- The only extraction the flow writes is the SS one, so the typical-corner
  power uses SS parasitics.
- The simulation has no cell delays, so glitch power is left out.
- The quarter-load limit is applied to both the total and the standard-cell
  ratio, since the specification does not say which power it means.

The check was seen to fail on bad inputs: a bench built from older layouts, a
workload VCD cut to its first 40 MB, and the limit check fed an idle figure of
6 mW (17.7% against 15%) each ended it with exit 1 (``scripts/README.rst``).
