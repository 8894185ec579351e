Standard-cell power at full load, release 1.2
=============================================

Release 1.1 raised the cluster's standard-cell power at full load from
32.70 mW (``power-ratios-5``, ``make-signoff-4``) to 33.95 mW
(``power-ratios-6``). The breakdown of both (``runs/power-breakdown-1.rst``)
put 0.24 of each slice's 0.31 mW into its clock network, whose SLVT buffers
went from 111 to 148 with the same 5,481 registers, 0.034 mW into the 221
``BUFx12f`` output buffers (mostly their leakage) and 0.029 mW into leakage
as a whole. The top stayed level: 0.82 mW fewer in repair buffers, and as much
more in the logic and clock tree that now drive its long wires themselves.

Every figure below is ``make power-ratios`` (TT, the full-load window of run
``workload``) on the layouts named.

Changes
-------

Three changes were made, each at a cause that the breakdown showed.

1. The slice's output buffers are sized on the top's wire (``dfe7613``,
   ``7293d5f``). Each is the smallest of ``BUFx4f``, ``BUFx6f``, ``BUFx8``
   and ``BUFx12f`` whose edge at SS stays within 60 ps on the load that the
   routed top of release 1.1 puts on its pin, the largest of the four slices
   (``flow/hiz_slice.port_loads``, 8.5 to 41.6 fF, written by ``make
   slice-port-loads``). Release 1.2 has 53, 101, 47 and 20 of them.
2. After routing, SLVT cells whose paths keep 60 ps (slice) or 80 ps (top) of
   setup slack at SS become LVT, one at a time on the ECO stage's extracted
   wires, each kept only while its paths keep 48 or 65 ps (``dfe7613``,
   ``flow/finish.tcl``). Clock cells, clock gates and registers are left as
   they are. LVT and SLVT cells differ in their implant layers only, so the
   routes stand. Release 1.2 swapped 644 of the slice's 815 candidates and
   1,116 of the top's 1,189; SLVT fell to 3.5% of the slice (7.2% in release
   1.1) and 1.4% of the top (6.5%).
3. The slice's clock buffers were made LVT (``a739c08``), since SLVT clock
   buffers held 2.2 of the slice's 2.4 mW in SLVT cells. Undone in
   ``96a3a84``: the slice's registers took the clock 73 ps later at SS (251.7
   against 178.7 ps), the top's tree and hold buffers grew with it (24,410
   cells, 1,155 hold buffers), and the slices' power fell by only 0.09 mW each.

Result
------

.. code-block:: text

   layouts                                   top     slices         cluster  top cells
   make-signoff-4 (power-ratios-5)           8.075   6.133-6.170    32.698   27,305
   release 1.1 (power-ratios-6)              8.091   6.441-6.478    33.949   23,199
   LVT slice clock tree (a739c08)            8.379   6.349-6.386    33.858   24,410
   repair on the coupled reading (trial B)   8.643   6.268-6.306    33.807   29,327
   96a3a84 (power-ratios-7)                  8.184   6.348-6.387    33.670   23,417
   release 1.2 (ce97e55, power-ratios-8)     8.122   6.347-6.387    33.621   23,588

Release 1.2 recovers 0.33 of release 1.1's 1.25 mW and misses the target of
32.70 mW by 0.92 mW. The layouts of ``96a3a84`` have release 1.2's slice and
an earlier top. Leakage fell from 0.054 to 0.032 mW a slice and from
0.028 to 0.017 mW at the top, but leakage was never the large part. The
slices' internal power (3.88 to 3.90 mW) stays above that of
``make-signoff-4`` (3.79 to 3.81 mW), in their clock trees, and the top rose
by 0.03 mW with its hold buffers and repair. Idle power is 2.3% of full load
and quarter load 29.5% (33.3% of standard cells), within the limits
(``power-ratios-8``).

Not tried or not found: the top's delivery logic and crossbar output
registers were not placed against the slice pins that they serve (the
breakdown's estimate is up to 0.59 mW), and the cause of the slice's larger
clock tree since release 1.0 was not found, so its size was not brought back.
The LVT tree's power was read on a copy of its netlists and parasitics; its
layouts were not signed off.
