Own trunk and tree
==================

The stock tree trial (run ``2026-12-21-tree-trial``) missed both budgets,
with 473 ps of insertion and 97 ps of skew. ``flow/cts.tcl`` now builds a
trunk of our own from the scan mux to the mean position of the core's clock
pins and lets the tree builder work only below it. These runs took it from
the first attempt to a tree within budget. Figures are from
``scripts/check_clock_tree.tcl`` at SS, late arrivals with the 5% derate,
from the clock pin through both muxes to every flip-flop and SRAM clock pin.

First attempts, on the previous session's placed database
-----------------------------------------------------------

The first trunk had three ``BUFx16f`` every 45 um starting one step away from
the mux, and each SRAM clock pin hung directly on the nearest leaf net. The
check read 440.5 ps of insertion at ``u_fft/u_fft0/u_macro/clk`` and 85.2 ps
of skew. The timing report showed why::

   ^ u_clock_mux/u_scan_mux_core/Y (AO22x2_ASAP7_75t_SL)     33.4    91.0
   ^ clkbuf_6_53_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)         30.9   323.9
   ^ clkbuf_sram_6/Y (BUFx4_ASAP7_75t_SL)                    69.2   393.0

The SRAM clock pin takes 25 fF, so a small buffer or a shared leaf is slow,
and the mux drove 45 um of wire to the first trunk buffer. The second attempt
put the first trunk buffer right at the mux and gave each SRAM a
``BUFx12f`` of its own, fed from the net that feeds the nearest leaf buffer.
The check then read 415.3 ps and 64.0 ps. Part of that was the check itself:
it estimated clock wires with the platform's 51 ohm/um, while the flow places
and repairs with clock wires on M5 (19 ohm/um). With the check estimating as
the flow does, and the trunk step raised to 150 um so that the trunk is two
buffers, the tree is within budget.

On this session's netlists
--------------------------

=====================================  ==============  ========  ========
database                               mode, corner    insertion  skew
=====================================  ==============  ========  ========
first tree, mux placed freely          func_a, SS      351.9 ps  33.3 ps
mux fixed beside the keep-out          func_a, SS      345.3 ps  26.6 ps
mux fixed beside the keep-out          func_b, SS      342.3 ps  26.6 ps
mux fixed beside the keep-out          func_a, FF      235.0 ps  22.8 ps
mux fixed beside the keep-out          func_b, FF      233.3 ps  22.8 ps
=====================================  ==============  ========  ========

These are at the tree stage, on placement estimates with clock wires on M5.
The figures on the routed design, from extracted parasitics, are in the run
record of the first full pass.

The latency at the mux outputs shows the duty-cycle distortion of finding R8.
At SS in mode A the OR output sees the rising edge after 66.4 ps and the
falling edge after 72.9 ps, and the scan mux output after 90.7 and 101.4 ps,
so every core clock high phase is about 11 ps shorter than the source's. In
mode B the OR output reads 63.4 and 71.0 ps, so the ``clk_b`` path is 3 ps
faster than the ``clk_a`` path.

Other findings of the same runs
-------------------------------

* ``scan_en`` drove 5,716 scan enables from its one port buffer, because case
  analysis holds it in every mode and repair leaves such a net alone. The
  tree stage now lifts the case while repair buffers the net (114 buffers).
* In the first placement of this session, global placement had pulled the
  mux cells to (3, 107) um, 60 um north of the clock pins. The floorplan now
  fixes them beside the keep-out, and the floorplan check fails a mux cell
  more than 10 um away from there.
* Hold repair after the tree inserted 908 to 995 buffers at the slow and fast
  corners together.
