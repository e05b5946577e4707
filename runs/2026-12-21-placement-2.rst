Placement of the two-term design
================================

``make place`` ran from a clean clone of commit ``de86e44`` (the RTL and flow
of ``cd0a86d``) with six threads. Synthesis gave 65,397 cells, the same count
as the CI run of the same commit. The stages printed:

.. code-block:: text

   floorplan: die 217.944 x 136.080 um, core 213.624 x 131.760 um, keep-out 54.486 x 45.360 um
   floorplan: utilization 52.6% of the core less the keep-out, 48.3% of the core
   scan_swap: 5475 flops replaced by SDFH
   scan_stitch: chain 0 has 768 flops ... chain 7 has 100 flops
   timing: func_a setup WNS     -4.8 ps, TNS      -12.6 ps, 5 failing endpoints
   timing: func_b setup WNS    318.5 ps, TNS        0.0 ps, 0 failing endpoints
   timing: shift  setup WNS    775.3 ps, TNS        0.0 ps, 0 failing endpoints
   check_floorplan: placed cells 8194.9 um2, SRAMs 5266.8 um2: 52.0% of the core less the keep-out, 47.8% of the core
   check_floorplan: SLVT 75 of 63411 cells, 0.1%
   check_floorplan: PASS

All five failing endpoints in func_a are in the averager:

.. code-block:: text

   u_averager/cross_re[25]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  946.17  950.98   -4.81 (VIOLATED)
   u_averager/cross_re[28]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  946.54  950.72   -4.18 (VIOLATED)
   u_averager/power[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  941.89  943.83   -1.94 (VIOLATED)

The averager forms the cross product with the reference and the power each
in one stage and adds it to the accumulator in the same cycle. The miss is
within the placement goal, but the averager is the next RTL to pipeline
before the tree, together with the lane pre-add that the previous run found
at -1.3 ps.

Against the three-term trial of ``2026-12-21-placement`` the die shrank from
228.096 x 142.560 um to 217.944 x 136.080 um, and the flops from 6,103 to
5,475. Timing is before the tree with ideal clocks, so hold is not judged.
