Release 1.4
===========

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``b4c32e8`` with an empty build folder, from 09:50 to 12:07, in one make
call, without a stop or a hand on it, and make exited 0. The flow ran on
eight threads and the ECO's routing on twelve. CI ran beside its
placement, and nothing else ran on the machine. Release 1.4 is tagged
``v1.4`` on ``b4c32e8``.

Release 1.4 is release 1.3's design with two more checks in ``test=gaps``:
a skew write loaded at a block start in the middle of the averager's pass,
after which the set must end without ``SET_DONE`` or an estimate, and the
1,024 ``AVG_EVEN`` and ``AVG_ODD`` words of the two-block set, which must
equal the model's (``tests/cases/exponent.cpx.hex``, written by
``make cases``). The RTL, the ECO and every flow script are those of
release 1.3, and so is every layout figure below.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 198 s
   PASS  bench        18 of 18 items passed, 224 s
   PASS  slack        63 of 63 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  clocks       21 of 21 items passed, 512 s
   PASS  ir           2 of 2 items passed, 802 s
   PASS  gatesim      24 of 24 items passed, 818 s
   PASS  drc          3 of 3 items passed, 875 s
   PASS  mutants      2 of 2 items passed, 976 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS tsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The new checks passed on RTL and in all eight runs of ``test=gaps`` on the
two netlists, each of which printed::

   exponent set: 0 of 1024 AVG_EVEN and AVG_ODD words differ from the model
   stale pass: D is 10858 cycles, the run that starts a block began 10599 cycles after the last group, and a read then waited 92 hclk periods
   stale pass: the clean block after it gave SET_DONE 10858 cycles after its last group

``test=gaps`` simulates 180 us and took 8 to 14 s a run on the netlists.
The record check found every figure equal to the ``runs/signoff.csv`` of
release 1.3, so the run left that file as it was. The flow's netlist and
SPEF were not compared with release 1.3's files, which are not on this
machine, but global routing again had no overflow and detailed routing
again went through 18,949, 2,569, 1,648, 50, 4, 4 and 0 violations, as in
releases 1.2 and 1.3.

Against release 1.3
-------------------

Release 1.3's figures are those of its release run
(``2026-12-24-release-1.3``).

=====================================  =====================  =====================
figure                                 release 1.3            release 1.4
=====================================  =====================  =====================
setup at SS (func_a / func_b / shift)  +27.8 / +351.1 /       +27.8 / +351.1 /
                                       +338.4 ps              +338.4 ps
hold at FF (func_a / func_b / shift)   +8.0 / +8.0 / +8.0 ps  +8.0 / +8.0 / +8.0 ps
core tree insertion at SS (A / B)      340.4 / 332.3 ps       340.4 / 332.3 ps
core tree insertion at FF (A / B)      225.7 / 224.0 ps       225.7 / 224.0 ps
core tree skew at SS / FF              25.8 / 24.0 ps         25.8 / 24.0 ps
mux output high phase, SS / FF         499.9 / 500.0 ps       499.9 / 500.0 ps
clock slew (sign-off command)          29.0 ps                29.0 ps
static drop VDD / VSS                  1.43% / 2.16%          1.43% / 2.16%
power in the workload                  94.5 mW                94.5 mW
cells at synthesis / placed            65,745 / 69,065        65,745 / 69,065
SLVT cells                             1,459 (2.1%)           1,459 (2.1%)
scan flops (chain 7)                   5,688 (146)            5,688 (146)
testbench lines / branches             97.5% / 95.4%          97.7% / 95.9%
mutants, full draw / control logic     29 of 30 / 18 of 20    29 of 30 / 18 of 20
=====================================  =====================  =====================

The project's own scripts
-------------------------

All ran inside the make call, on the ECO's database and the patched RTL,
with the same results as in release 1.3:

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

* clock tree check, PASS in both rate modes at both corners, with the
  insertion and skew of the table above;
* floorplan check with the ECO's abstract: 54.4% of the core less the
  keep-out placed (52.7% at the floorplan), SLVT 1,459 of 69,065 cells
  (2.1%), eight chains, PASS.

Release bars
------------

``signoff run signoff/tsc_eco.toml --release -D flow=build/flow -D
eco=build/eco --out build/signoff_release -j 8`` then ran in the same clone
on this build, from 12:07 to 12:23, beside ``make closure-report``. It
judged every check again and compared the build's figures with the
``runs/signoff.csv`` that the run had recorded:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The listed miss ``switch_netlist`` is the project's own row and did not
enter the verdict. ``make closure-report`` on the same database gave every
figure of the closure note, which now cites this run. The layout picture in
the README was drawn in release 1.3's run and was not drawn again.
