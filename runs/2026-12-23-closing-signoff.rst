Closing sign-off run
====================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``eb8cd21`` with an empty build folder, from 01:45 to 05:22 on eight
threads, without a stop or a hand on it, and make exited 0. The sign-off
command passed:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 491 s
   PASS  clocks       21 of 21 items passed, 1264 s
   PASS  electrical   19 of 19 items passed, 488 s
   PASS  gatesim      24 of 24 items passed, 1622 s
   PASS  drc          3 of 3 items passed, 1890 s
   PASS  mutants      2 of 2 items passed, 2024 s
   SIGNOFF PASS tsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow is that of the second sign-off run with the port buffers of
``clk_a`` and ``clk_b`` back in place. Detailed routing ended with 18,372,
2,714, 1,573, 51, 7, 7 and 0 violations in 89 minutes, part of them beside
a second run's placement and a CI run. The ECO found no setup or hold
violation in any mode and routed nothing, so its retry paths were again not
exercised.

==============  ===============  ===============  ===============
mode            setup SS (ps)    hold SS (ps)     hold FF (ps)
==============  ===============  ===============  ===============
func_a          +0.2             +34.2            +9.1
func_b          +323.5           +34.2            +9.1
shift           +345.6           +34.2            +7.3
==============  ===============  ===============  ===============

Setup in func_a passed by 0.2 ps. Global routing repaired it to +20.0 ps
with its 20 ps margin, and the routed, extracted wires took all but 0.2 ps
of that, against 12 ps in the second run. The ECO repairs from zero, so it
saw nothing to do.

Static drop 2.15% (15.1 mV) at 94.5 mW, 69,542 placed cells, 1,530 of them
SLVT (2.2%), 54.5% of the core less the keep-out, no DRC marker beyond the
stock classes, 0 router markers.

Clock tree
----------

``make check-clock-tree`` on the extracted database:

=======  ======  ================  ===========  ==================================
mode     corner  insertion (ps)    skew (ps)    mux output rise / fall (ps)
=======  ======  ================  ===========  ==================================
func_a   SS      340.8             35.0         90.2 / 101.1
func_a   FF      236.0             31.1         54.6 / 57.4
func_b   SS      337.4             35.0         86.8 / 98.5
func_b   FF      233.9             31.1         52.5 / 55.9
=======  ======  ================  ===========  ==================================

In mode A at SS the path from the port is 31.7 ps to the port buffer's
output, 16.1 through the ICG, 18.2 through the OR, 24.2 through the AO22,
20.6 through the first trunk buffer, 55.4 over the trunk's 111 um to the
centre buffer, then 174.6 through the tree to the flop. The falling edge
leaves the mux 10.9 ps later than the rising edge.

The project's own scripts
-------------------------

The scan flush (eight chains of 792, 791 and 100 flops, 5,642 in all), the
four-state reset simulation, the rate-switch simulation, the clock tree
check and the floorplan check passed.

The netlist rate-switch simulation did not run. ``make signoff`` passes it a
build folder relative to the project, and the script ran OpenROAD from
inside that folder, where the relative netlist path does not exist:

.. code-block:: text

   Error: switch_sdf.tcl, 24 cannot write file build/flow/switch_netlist/tsc.v.
   SWITCH NETLIST FAIL: openroad for the slow corner failed, see build/flow/switch_netlist/sdf_slow.log; ...
   switch_netlist: failed, listed in signoff/pending

``make signoff`` took any failure of that script as the miss listed in
``signoff/pending``, so a crash passed for the phase miss. Both faults are
mended in a later commit: the script resolves its build folder, and it exits
with 3 only when the phase limit alone was missed, which is the only failure
that ``make signoff`` takes as listed. The script was then run by hand on
this run's database with an absolute build folder (see below).

By hand, the 24 switches passed their functional checks and output came
back within 51 cycles, and only the phase limit was missed, by the mux
path's duty-cycle distortion that every cycle shows:

.. code-block:: text

   slow (SS): shortest high 510.2 ps, low 489.8 ps (clk_a high 510.2 low 489.8, clk_b high 677.7 low 655.6)
   fast (FF): shortest high 502.7 ps, low 497.3 ps (clk_a high 502.7 low 497.3, clk_b high 669.8 low 663.5)

So this run passed sign-off without a stop, but one of the project's own
scripts never ran inside it, and the closure it shows is short of that.
