First full pass
===============

The first pass from synthesis to GDS ran in ``build/flow3`` with
``make route BUILD=build/flow3`` on the frozen RTL (unchanged since commit
``1871862``, the averager's split sums), with the flow of commit ``ce40497``
through global routing and of commit ``ca551ed`` from detailed routing on.
Two earlier attempts in this session reached detailed routing and were
stopped, and a third routed clean but lost its database; they are described
at the end.

Stages
------

.. code-block:: text

   synth: 65810 cells, 1.32E+04 um2 with SRAMs
   floorplan: 731 unloaded cells removed
   floorplan: 8 buffers of constants replaced by tie cells
   floorplan: clock mux of 22 cells at (3.240, 47.520) um
   floorplan: die 217.944 x 136.080 um, core 213.624 x 131.760 um, keep-out 54.486 x 45.360 um
   floorplan: utilization 52.6% of the core less the keep-out, 48.4% of the core
   scan_swap: 5642 flops replaced by SDFH
   scan_stitch: chain 0 has 792 flops ... chain 7 has 100 flops

==========================  ==============  ==============  ================
stage (func_a, SS)          setup WNS (ps)  hold WNS (ps)   note
==========================  ==============  ==============  ================
detailed placement          -0.8            not judged      TNS -1.6 ps
clock tree and repair       +1.6            +9.9            908 hold buffers
global route, before repair -41.6           +7.5            no overflow
global route, after repair  +0.2            +10.0           12 hold buffers
==========================  ==============  ==============  ================

Global routing used 17.4% of the resources with no overflow on any layer.
Detailed routing went from 18,545 violations after the first pass to 2,633,
1,644 and then 0, in 74 minutes on seven threads with CI running beside it.

The ECO stage extracted the routed wires and read them for both corners:

.. code-block:: text

   worst slack max 13.53
   worst slack min 0.17
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffer.
   eco: 2 nets routed again
   [ERROR DRT-1231] Pin u_skew_estimator/estimate_word\[2\]\[14\]$_SDFFCE_PN0P_/SE does not have access point

With a 5 ps hold margin the repair found two endpoints below it, added one
buffer and routed two nets again, and the router stopped ten minutes later on
a scan enable pin of a net that the repair had not touched. No endpoint
missed hold outright, so the ECO stage now repairs only true misses, and on
this database it changes nothing.
