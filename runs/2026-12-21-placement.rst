Trial placement
===============

The trial netlist with three terms (the RTL between commits ``1bf3e8f`` and
``73d3271``, while the correction path was still being finished) went
through our own stages: floorplan, taps, power grid, scan replacement,
timing-driven global placement, scan stitching, detailed placement and
repair. The last run of that netlist gave:

.. code-block:: text

   floorplan: die 228.096 x 142.560 um, core 223.776 x 138.240 um, keep-out 57.078 x 47.520 um
   floorplan: utilization 53.0% of the core less the keep-out, 48.7% of the core
   scan_swap: 6103 flops replaced by SDFH
   scan_stitch: chain 0 has 858 flops ... chain 6 has 858 flops, chain 7 has 100 flops
   timing: func_a setup WNS      2.0 ps, TNS        0.0 ps, 0 failing endpoints
   timing: func_b setup WNS    325.3 ps, TNS        0.0 ps, 0 failing endpoints
   timing: shift  setup WNS    742.6 ps, TNS        0.0 ps, 0 failing endpoints
   check_floorplan: placed cells 9536.3 um2, SRAMs 5266.8 um2: 52.0% of the core less the keep-out, 47.9% of the core
   check_floorplan: PASS

An earlier run of the same flow on the first netlist missed func_a by 9.5 ps
(TNS -73.7 ps, 20 endpoints), within the placement goal of 5% of the period.
Its path report was overwritten by the later run and was not kept.

Timing is at SS with 5% OCV and the locked uncertainties, with ideal clocks
(the tree comes later), so hold is not judged. The SLVT count in that run's
floorplan check read 37 of 73,444 cells, which disagrees with the 25,283 SLVT
cells of the same netlist at synthesis; the cause is not yet found, and the
SLVT share stays unverified after placement.

Not run: clock tree, routing, parasitics, the clock-tree trial of the plan
review (R6). The next placement uses the two-term netlist.
