Uninterrupted sign-off run
==========================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``1956cdf`` with an empty build folder, from 07:53 to 10:59 on eight
threads, in one make call, without a stop or a hand on it, and make exited
0. Nothing else routed on the machine while it routed. Every stage input
equals that of the release run (``2026-12-23-release``): ``1956cdf`` changes
against it only the CI's placement, which ``make signoff`` does not use, and
documents.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 335 s
   PASS  electrical   19 of 19 items passed, 332 s
   PASS  clocks       21 of 21 items passed, 1039 s
   PASS  gatesim      24 of 24 items passed, 1159 s
   PASS  ir           2 of 2 items passed, 1329 s
   PASS  drc          3 of 3 items passed, 1381 s
   PASS  mutants      2 of 2 items passed, 1511 s
   PASS  rtl          6 of 6 items passed, 1536 s
   SIGNOFF PASS tsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run repeated the release run exactly. Detailed routing ended with
18,792, 2,713, 1,734, 46, 5, 5 and 0 violations, the same counts, in 72
minutes alone on the machine (90 in the release run, beside another run's
sign-off). The ECO found no setup or hold violation in any mode and routed
nothing. The routed and the final databases are equal byte for byte to the
release run's, the final SPEF differs only in its date line, and the 17
figures that ``--record`` wrote equal those in ``runs/signoff.csv``, so that
file is unchanged.

==============  ===============  ===============
mode            setup SS (ps)    hold FF (ps)
==============  ===============  ===============
func_a          +21.3            +12.3
func_b          +344.6           +12.3
shift           +326.6           +2.6
==============  ===============  ===============

94.5 mW, 69,154 placed cells, 65,803 cells in sign-off's synthesis.

The project's own scripts
-------------------------

All ran inside the make call, on this run's database:

* scan flush: eight chains (792, 791 and 100 flops, 5,642 in all), PASS;
* four-state reset simulation: 44 outputs and controls judged 2,922 times,
  PASS;
* rate-switch simulation on RTL: 204 switches and 144 core resets in mode
  B, shortest phase 500.0 ps, resume at most 52 cycles, PASS;
* netlist rate-switch simulation with SDF: 24 switches at 3 clock offsets
  and 2 corners, resume at most 51 cycles; it missed only the phase limit,
  exit code 3, which ``make signoff`` takes as the miss listed in
  ``signoff/pending``:

  .. code-block:: text

     slow (SS): shortest high 497.6 ps, low 502.4 ps (clk_a high 497.6 low 502.4, clk_b high 665.8 low 667.5)
     fast (FF): shortest high 498.7 ps, low 501.3 ps (clk_a high 498.7 low 501.3, clk_b high 666.6 low 666.7)
     SWITCH NETLIST FAIL: 24 switches at 3 clock offsets and 2 corners; resume at most 51 cycles (limit 64)
     switch_netlist: failed, listed in signoff/pending

* clock tree check, PASS in both rate modes at both corners:

  =======  ======  ================  ===========
  mode     corner  insertion (ps)    skew (ps)
  =======  ======  ================  ===========
  func_a   SS      328.8             21.8
  func_a   FF      220.1             20.1
  func_b   SS      324.7             21.8
  func_b   FF      217.5             20.1
  =======  ======  ================  ===========

* floorplan check: 54.4% of the core less the keep-out placed (52.6% at the
  floorplan), SLVT 1,430 of 69,154 cells (2.1%), channels of 18.252 um
  between the SRAM pairs, eight chains, PASS.

What it shows and what it does not
----------------------------------

This is the one uninterrupted ``make signoff`` from a clean checkout that
the closing run (``2026-12-23-closing-signoff``) and the release run each
fell short of: the first lost its netlist switch simulation to a relative
build folder, the second went in two make calls. At a fixed thread count
the flow repeated the release run to the byte: a repeated run gives the
same margins, and the 21 ps between the setup of the closing and the release
runs in func_a came with their different inputs (mux cells, trunk wire
rule), through a different placement.

The run did not exercise the ECO's repair or its retry paths, since the
routed design had no violation.
