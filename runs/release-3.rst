Release 1.2
===========

Release 1.2 is commit ``5e60e02``. Its flow is that of ``ce97e55``; the
commit adds the record runs' figures (``runs/signoff.csv``) and documents.

Record runs
-----------

``record-slice-3`` and ``record-cluster-3`` are ``signoff run
signoff/NAME.toml --record`` in the working tree of ``ce97e55`` on its layouts
(slice GDS ``66ae6bc3``, top GDS ``1769cc1f``, top netlist ``7e814c04``), the
slice with 8 cores and the top with 12. Both gave SIGNOFF PASS (the slice 28
checks, the top 29 with ``levels``). A ``git checkout`` of
``runs/signoff.csv``, made to drop an earlier top run's figures, also dropped
the slice's rows that ``record-slice-3`` had written; they were written back
from that run's ``report.json`` in the file's own format, and equal the rows
that the run had written (``git diff`` of both was read).

An earlier slice record run (``record-slice-2``) was stopped: it began before
the slice's GDS was written and failed ``lvs``. An earlier top record run
(``record-cluster-2``) was stopped when ``make flat-timing`` in the same
working tree began to synthesize the top again: ``make layout-cluster`` had
read the top's synthesis checksum before the slice's new slow view was
written, so the top then in the build was synthesized on the slice view of
the layout before. The top was laid out again from its new synthesis, as a
clean build makes it, and those are release 1.2's layouts.

make signoff
------------

Run ``make-signoff-6`` is ``make signoff SIGNOFF_CORES=14`` as one command in
a clean clone of ``5e60e02`` with an empty build folder and an empty
environment (``env -i``, ``PATH`` only). Synthesis and layout of both levels
came out byte for byte as in the working tree (slice GDS ``66ae6bc3``, top
GDS ``1769cc1f``, top netlist ``7e814c04``).
