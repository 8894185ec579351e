make signoff from a clean checkout
==================================

Run ``make-signoff-1`` is ``make signoff SIGNOFF_CORES=6`` as one command in a
clean checkout of commit ``1080ea0`` with an empty build folder. It took 205
minutes (01:10 to 04:35), beside the release runs of the same commit in a
second clean checkout (``runs/release-1.rst``). Synthesis and layout of both
levels took 4 minutes and gave the GDS, netlists and views of
``layout-slice-10`` and ``layout-cluster-15`` byte for byte (slice GDS
``5778a522``, top GDS ``548eeeaf``, top netlist ``d65fbf6e``).

.. code-block:: text

   SIGNOFF PASS hiz_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  rtl          5 of 6 items passed, 5256 s
           fail registers: 32 of 6068 registers' next states differ from the RTL: u_regfile.core_rdata[0], ...
           note: 512 registers of the RTL have no partner: u_regfile.counters[3][126], ...
           note: 513 registers of the final netlist have no partner: scan_lockup_0_0, u_regfile.counters[0][0][0], ...
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       28 of 29 items passed, 0 s
           fail power_mw: 175.81, recorded as 27.928 (within 0.559)
   SIGNOFF FAIL hiz_cluster (not signed off): 28 passed; failed: rtl, record; ...

The slice passed every check. The top failed two, and make stopped there, so
the own checks at the end of the target did not run in this run (they ran on
the same layouts as ``power-ratios-4``, ``flat-timing-7``, ``scan-shift-2`` and
the four-state check).

``record``. With both levels' runs in one checkout, ``levels`` passed for the
first time, and the top's power then counts each slice with the 36.97 mW of
its own run: 27.93 mW of the top's cells and memories plus 4 x 36.97 mW is
175.81 mW. The recorded figure came from ``signoff-cluster-full-2``, in which
``levels`` failed and the slices' power was left out. The record was renewed
from a run of the power check with ``--record`` (``record-power-1``).

``rtl``. The register comparison failed on the 32 read-data registers of the
top's register file, through its 512 counter registers, which the RTL names
``counters[s][i]`` and the netlist ``counters[s][0][i]``, so none of them
paired. The same netlist and RTL passed this check in ``release-cluster-1``
(6 of 6 items, 692 outputs and every register proved), as in
``signoff-cluster-full-2``. The failing run's ``rtl`` folder holds a second
reading of the RTL (``read_slang-optimised``, written 85 minutes into the
check), which the passing run's folder does not; its names for the
two-dimensional counter array differ from the first reading's. The run's logs
do not say why the second reading was made. Under the load of two whole runs side by
side the check took 79 minutes where it passed (``release-cluster-1``) and 88
where it failed; on the otherwise idle machine it passed in 31 minutes
(``release-cluster-2``). The check is therefore not repeatable on this design
under load. ``make signoff`` was not run again, because it takes 3.4 hours.
