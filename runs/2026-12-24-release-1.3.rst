Release 1.3
===========

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``4e24604`` with an empty build folder, from 17:24 to 19:35, in one make
call, without a stop or a hand on it, and make exited 0. The flow ran on
eight threads and the ECO's routing on twelve; nothing else routed on the
machine meanwhile, and CI ran beside its placement. Release 1.3 is tagged
``v1.3`` on ``4e24604``.

The run builds release 1.2's flow unchanged and then the clock mux ECO on
its routed database (run record Clock mux balance on release 1.2): the
``clk_a`` port buffer becomes a ``BUFx2_ASAP7_75t_L`` and the join a
``NOR2x1_ASAP7_75t_R``, with ``gated_a`` on the NOR's pin B and the source
on the OAI22's pin A2. The flow's netlist and parasitics equal those of
release 1.2's release run byte for byte, but for the date in the SPEF
header, and its detailed routing again ended with 18,949, 2,569, 1,648, 50,
4, 4 and 0 violations. The ECO routed its six nets clean in 11.6 minutes,
moved no cell, and the frozen check found only the three listed cells
changed.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 215 s
   PASS  slack        63 of 63 items passed, 252 s
   PASS  bench        18 of 18 items passed, 245 s
   PASS  clocks       21 of 21 items passed, 526 s
   PASS  ir           2 of 2 items passed, 749 s
   PASS  gatesim      24 of 24 items passed, 820 s
   PASS  drc          3 of 3 items passed, 934 s
   PASS  mutants      2 of 2 items passed, 1017 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS tsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read ``cells_added=0 cells_removed=0 cells_resized=2 cells_moved=0
nets_rerouted=18``. The record check wrote the run's figures to
``runs/signoff.csv`` in place of release 1.1's ``tsc_eco`` rows.

Against release 1.2
-------------------

Release 1.2's figures are those of its release run
(``2026-12-24-release-1.2``).

=====================================  =====================  =====================
figure                                 release 1.2            release 1.3
=====================================  =====================  =====================
setup at SS (func_a / func_b / shift)  +28.1 / +351.4 /       +27.8 / +351.1 /
                                       +338.9 ps              +338.4 ps
hold at FF (func_a / func_b / shift)   +8.0 / +8.0 / +8.0 ps  +8.0 / +8.0 / +8.0 ps
core tree insertion at SS (A / B)      329.1 / 325.4 ps       340.4 / 332.3 ps
core tree insertion at FF (A / B)      222.8 / 220.5 ps       225.7 / 224.0 ps
core tree skew at SS / FF              24.3 / 22.5 ps         25.8 / 24.0 ps
mux output high phase, SS / FF         497.6 / 498.7 ps       499.9 / 500.0 ps
clock slew (sign-off command)          24.4 ps                29.0 ps
static drop VDD / VSS                  1.43% / 2.16%          1.43% / 2.16%
power in the workload                  94.5 mW                94.5 mW
cells at synthesis / placed            65,745 / 69,065        65,745 / 69,065
SLVT cells                             1,461 (2.1%)           1,459 (2.1%)
scan flops (chain 7)                   5,688 (146)            5,688 (146)
testbench lines / branches             97.5% / 95.4%          97.5% / 95.4%
=====================================  =====================  =====================

The ECO's cells are slower than release 1.2's, so the core clock arrives
11.3 ps later in mode A and 6.9 ps later in mode B at SS, and the skew
grew by 1.5 ps. The worst setup path of mode A is now in the averager
(closure note), 0.3 ps below release 1.2's worst.

The project's own scripts
-------------------------

All ran inside the make call, on the ECO's database and the patched RTL:

* scan flush: eight chains (792, 791 and 146 flops, 5,688 in all), 1,048
  shift cycles, PASS;
* four-state reset simulation: 44 outputs and controls judged 2,922 times,
  PASS;
* rate-switch simulation on RTL: 204 switches and 144 core resets in mode
  B, shortest phase 500.0 ps, resume at most 52 cycles, PASS;
* netlist rate-switch simulation with SDF: it missed only the phase limit,
  no lower than the figures that ``signoff/pending`` lists, which
  ``make signoff`` takes as the listed miss:

  .. code-block:: text

     slow (SS): shortest high 499.9 ps, low 500.1 ps (clk_a high 499.9 low 500.1, clk_b high 668.9 low 664.4); source to mux output 94.1 ps from clk_a, 86.3 ps from clk_b
     fast (FF): shortest high 500.0 ps, low 500.0 ps (clk_a high 500.0 low 500.0, clk_b high 666.0 low 667.3); source to mux output 51.0 ps from clk_a, 49.4 ps from clk_b
     listed: no phase below 499.9 ps at SS, 500.0 ps at FF
     SWITCH NETLIST FAIL: 24 switches at 3 clock offsets and 2 corners; resume at most 51 cycles (limit 64)
     switch_netlist: failed, listed in signoff/pending

* clock tree check, PASS in both rate modes at both corners:

  =======  ======  ================  ===========
  mode     corner  insertion (ps)    skew (ps)
  =======  ======  ================  ===========
  func_a   SS      340.4             25.8
  func_a   FF      225.7             24.0
  func_b   SS      332.3             25.8
  func_b   FF      224.0             24.0
  =======  ======  ================  ===========

* floorplan check with the ECO's abstract: 54.4% of the core less the
  keep-out placed (52.7% at the floorplan), SLVT 1,459 of 69,065 cells
  (2.1%), eight chains, no obstruction of the abstract over the keep-out
  and no M6 or M7 shape of the database there, PASS.

Release bars
------------

``signoff run signoff/tsc_eco.toml --release -D flow=build/flow -D
eco=build/eco --out build/signoff_release -j 8`` then ran in the same clone
on this build, from 19:41 to 19:58, beside ``make closure-report``. It
judged every check again and compared the build's figures with the
``runs/signoff.csv`` that the run had recorded:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The listed miss ``switch_netlist`` is the project's own row and did not
enter the verdict. ``make closure-report`` on the same database gave the
closure note's figures, equal to the development build's line for line, and
its whole-design slack equals the sign-off command's in every mode and
corner. The layout picture in the README was drawn from this run's ECO
database.
