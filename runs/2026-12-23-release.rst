Release run
===========

This run built release 1.0. It started at 01:57 in a fresh clone of commit
``178aa5b`` with an empty build folder, beside the closing run of
``eb8cd21``, and carries two changes against it:

* The clock mux joins the gated sources in a NOR and takes an OAI22 as the
  core's scan mux, in place of an OR and an AO22 (commit ``ab39913``), so
  that the rise and fall delays of the mux path nearly cancel.
* The clock trunk's long wire is routed at double width and spacing on M4
  to M7 (commit ``178aa5b``).

Two detailed routers need more memory than the machine's 47 GB, so the run
went in two make calls. ``make build/flow/5_1_grt.odb`` ran the flow to
global routing, and a script then waited until the closing run had left its
ECO. Before the second call, ``make signoff SIGNOFF_ARGS=--record``, the
clone was moved forward to commit ``e4812f3``, which changes no stage input
(nothing under ``flow/``, ``constraints/`` or ``rtl/``) but mends the
netlist switch simulation's build folder, the clock tree check's walk
through the inverting mux and the testbenches' shared code. Every stage
kept its content stamp across the move, and nothing was mended or restarted
by hand. make exited 0.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 548 s
   PASS  clocks       21 of 21 items passed, 1274 s
   PASS  electrical   19 of 19 items passed, 538 s
   PASS  gatesim      24 of 24 items passed, 1667 s
   PASS  drc          3 of 3 items passed, 1739 s
   PASS  mutants      2 of 2 items passed, 1876 s
   SIGNOFF PASS tsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Detailed routing ended with 18,792, 2,713, 1,734, 46, 5, 5 and 0 violations
in 90 minutes, half of them beside the closing run's sign-off. The ECO found
nothing to repair in any mode.

Against the closing run
-----------------------

The two runs differ only in the mux cells and the trunk's wire rule, so the
closing run is the before and this run the after, both extracted at SS in
mode A:

==========================================  ===============  ===============
figure                                      closing run      release run
==========================================  ===============  ===============
core tree insertion                         340.8 ps         328.8 ps
core tree skew                              35.0 ps          21.8 ps
port to mux output                          90.2 ps          87.7 ps
mux output, fall less rise                  +10.9 ps         -2.5 ps
trunk, first to centre buffer output        55.4 ps          45.8 ps
trunk wire capacitance                      19.0 fF          14.3 fF
slew at the centre buffer                   79 ps            63 ps
centre buffer, fall less rise               6.0 ps           4.8 ps
func_a setup at SS                          +0.2 ps          +21.3 ps
hold at FF (func_a, func_b, shift)          +9.1, +9.1,      +12.3, +12.3,
                                            +7.3 ps          +2.6 ps
placed cells                                69,542           69,154
==========================================  ===============  ===============

The mux now gives 12.8 ps through the NOR and 19.3 ps through the OAI22,
against 18.2 and 24.2 ps through the OR and the AO22, but the ICG takes
23.7 ps driving the NOR's larger input, against 16.1 ps, so the mux path is
only 2.5 ps faster. The trunk's wider wire cut the trunk stage by 9.6 ps.
The 12 ps less insertion and the lower skew also come from a different
tree below the trunk, since placement differed. The setup gain in func_a
is placement's too: both runs left global routing at +20 ps, and the
closing run's extraction took more of it.

The worst hold in shift, +2.6 ps at FF, is the AHB read-data output
``hrdata[21]``, whose output delay of 0 counts from the mean arrival of
``scan_clk`` at the port registers.

Static drop 2.17% (15.2 mV) at 94.5 mW, 69,154 placed cells, no DRC marker
beyond the stock classes, 0 router markers.

The project's own scripts
-------------------------

The scan flush (eight chains, 5,642 flops), the four-state reset
simulation, the rate-switch simulation, the clock tree check and the
floorplan check (2.1% SLVT, 54.4% of the core less the keep-out) passed.
The netlist switch simulation ran through on the routed netlist and missed
only the phase limit, the miss listed in ``signoff/pending``:

.. code-block:: text

   slow (SS): shortest high 497.6 ps, low 502.4 ps (clk_a high 497.6 low 502.4, clk_b high 665.8 low 667.5)
   fast (FF): shortest high 498.7 ps, low 501.3 ps (clk_a high 498.7 low 501.3, clk_b high 666.6 low 666.7)
   SWITCH NETLIST FAIL: 24 switches at 3 clock offsets and 2 corners; resume at most 51 cycles (limit 64)
   switch_netlist: failed, listed in signoff/pending

The second make call had read its Makefile before the script's exit code
was narrowed, so it would have taken any failure as listed. The log shows
that the phase limit alone was missed.

The hand-off views (GDS, abstract LEF, Liberty at SS, TT and FF, netlist,
SPEF and the SDC of each mode) are in ``build/flow/views/`` of this run.
``make closure-report`` on its database gave the figures of the closure
note, and its whole-design slack equals the sign-off command's in every
mode and corner.

Release bars
------------

``signoff run signoff/tsc.toml --release -D flow=build/flow --out
build/signoff_release -j 6`` ran on this build from 06:45 to 07:20, from the
clone at ``e4812f3``, beside the last of the project's own scripts. It
judged every check again and compared the build's figures with
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The listed miss ``switch_netlist`` is the project's own row and did not
enter the verdict. Release 1.0 is tagged ``v1.0`` on the commit that records
this run. That commit changes documents, run records, ``signoff/pending``'s
reason text and the closure report script against ``e4812f3``, and nothing that a
stage or a check of the sign-off command reads as design, constraint or flow.
