Clock insertion delay of the routed top
=======================================

Run ``clock-latency-1`` is ``make clock-latency`` at commit ``2873885`` on the
routed layouts of the release runs (top netlist ``d65fbf6e``), in OpenSTA with
the slices by their timing views of each corner, the functional constraints
and propagated clocks. Latencies are midway between the early and late
arrival, in ps from the clock port; the slice's rows behind its pin are the
register latencies that the abstract stage wrote beside its views.

.. code-block:: text

   corner                   SS                      TT                      FF
   clk, top registers       318.2 (301.9 to 333.5)  241.1 (228.9 to 254.6)  200.7 (190.6 to 214.1)
   axi_clk, top registers   316.3 (312.9 to 322.1)  242.7 (239.9 to 247.1)  201.9 (199.3 to 205.4)
   clk, slice clock pins    156.6 to 158.7          117.6 to 119.9          98.0 to 100.2
   slice, behind its pin    159.3 (146.5 to 178.6)  121.6 (111.9 to 137.3)  102.0 (93.4 to 117.3)
   clk, slice registers     316.9                   240.3                   201.0

The top's ``clk`` registers, its ``axi_clk`` registers and the slices'
registers take the clock within 2.5 ps of one another on average at every
corner. The sign-off's own clock measure gives 324.4 ps for ``clk`` at SS; the
6 ps between the two was not traced. The routed layouts have one extraction,
which serves all three corners.
