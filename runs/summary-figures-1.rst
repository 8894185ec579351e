IR drop per rail and Vt mix
===========================

Run ``summary-figures-1`` is ``make summary-figures`` at commit ``2873885`` on
the routed netlists of the release runs, with the reports of
``release-slice-1`` and ``release-cluster-1`` as ``SUMMARY_REPORTS``. The
top's verdict reads FAIL because of its ``record`` check (``release-1.rst``);
its ``ir`` check passed, which the script requires.

.. code-block:: text

   Vt mix of placed cells (fill, decap and tap cells left out)
     level               RVT      LVT     SLVT    cells   RVT %   LVT %  SLVT %
     hiz_slice         20566     3052      869    24487    84.0    12.5     3.5
     hiz_cluster       21871     3248     2468    27587    79.3    11.8     8.9
     cluster          104135    15456     5944   125535    83.0    12.3     4.7
     cluster: 4 x hiz_slice + 1 x hiz_cluster
     SLVT limit 28% of cells

   Static IR drop, worst per rail, at the full-load workload's power
     level         verdict             VDD %    VSS %   share limit %
     hiz_slice     PASS                0.275    0.241   0.6
     hiz_cluster   FAIL                1.286    1.241   1.8
     sum                               1.561    1.482
     sum x 1.25                        1.951    1.853   limit 3.0

   SUMMARY FIGURES PASS
