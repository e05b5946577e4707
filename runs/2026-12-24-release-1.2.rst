Release 1.2
===========

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
``919ffc2`` with an empty build folder, from 05:55 to 07:42 on eight threads,
in one make call, without a stop or a hand on it, and make exited 0. Nothing
else routed on the machine while it routed; CI ran beside its detailed
routing. Release 1.2 is tagged ``v1.2`` on ``919ffc2``.

The run builds the RTL with three mends against release 1.0:

* ``tsc_loop_filter``: a change of the skew bank in the cycle in which the
  weight calculation ended was taken as a restart request while the end was
  dropped, so the sequencer stayed busy and no weight load came again until a
  core reset. The end of a calculation is now taken first, and a change in
  the same cycle starts the next one.
* ``tsc_loop_filter``: clearing ``LOOP_EN`` dropped a pending or armed load,
  so the weights in force stopped following the skew registers. Such a load
  is now made at once.
* ``tsc_ahb_slave``: an AHB reset returned the slave to its idle state while
  a core access waited for the crossing, so the access never started. The
  waiting access is now kept with its address and data until the crossing
  takes it.

It also writes the abstract with the PLL keep-out free, and builds the clock
tree with the two fixes that the first run of the mended RTL called for
(``2026-12-24-mended-rtl``): the AHB tree's buffers at their loads, and the
trunk at three times the minimum width.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 152 s
   PASS  slack        63 of 63 items passed, 208 s
   PASS  bench        18 of 18 items passed, 449 s
   PASS  clocks       21 of 21 items passed, 665 s
   PASS  ir           2 of 2 items passed, 670 s
   PASS  gatesim      24 of 24 items passed, 806 s
   PASS  drc          3 of 3 items passed, 831 s
   PASS  mutants      2 of 2 items passed, 925 s
   SIGNOFF PASS tsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Detailed routing ended with 18,949, 2,569, 1,648, 50, 4, 4 and 0 violations
in 40 minutes. The ECO rounds found no setup or hold violation in any mode.
The sign-off command's clock slew figure is 24.4 ps, against 92.8 ps in the
first run of the mended RTL, and its drc check found no marker beyond the
stock classes.

Against release 1.0
-------------------

Release 1.0's figures are those of its uninterrupted run
(``2026-12-23-uninterrupted-signoff``).

=====================================  =====================  =====================
figure                                 release 1.0            release 1.2
=====================================  =====================  =====================
setup at SS (func_a / func_b / shift)  +21.3 / +344.6 /       +28.1 / +351.4 /
                                       +326.6 ps              +338.9 ps
hold at FF (func_a / func_b / shift)   +12.3 / +12.3 /        +8.0 / +8.0 / +8.0 ps
                                       +2.6 ps
core tree insertion at SS (A / B)      328.8 / 324.7 ps       329.1 / 325.4 ps
core tree skew at SS / FF              21.8 / 20.1 ps         24.3 / 22.5 ps
mux output high phase, SS / FF         497.6 / 498.7 ps       497.6 / 498.7 ps
static drop VDD / VSS                  1.43% / 2.17%          1.43% / 2.16%
power in the workload                  94.5 mW                94.5 mW
cells at synthesis / placed            65,811 / 69,154        65,745 / 69,065
SLVT cells                             1,430 (2.1%)           1,461 (2.1%)
scan flops (chain 7)                   5,642 (100)            5,688 (146)
abstract over the keep-out             every layer            nothing (no wire
                                       obstructed             crosses it)
testbench lines / branches             97.1% / 95.0%          97.5% / 95.4%
=====================================  =====================  =====================

The mends add 46 flops to the AHB domain and some gates to the loop filter.
Placement moved with them, and the setup margin of mode A with it, by 7 ps
this time. The worst hold at FF is now the averager's write data into its
power SRAM in all three modes, and the AHB output in shift that bound
release 1.0 has 13.6 ps.

The project's own scripts
-------------------------

All ran inside the make call, on this run's database:

* scan flush: eight chains (792, 791 and 146 flops, 5,688 in all), 1,048
  shift cycles, PASS;
* four-state reset simulation: 44 outputs and controls judged 2,922 times,
  PASS;
* rate-switch simulation on RTL: 204 switches and 144 core resets in mode
  B, shortest phase 500.0 ps, resume at most 52 cycles, PASS;
* netlist rate-switch simulation with SDF: it missed only the phase limit,
  exit code 3, which ``make signoff`` takes as the miss listed in
  ``signoff/pending``:

  .. code-block:: text

     slow (SS): shortest high 497.6 ps, low 502.4 ps (clk_a high 497.6 low 502.4, clk_b high 665.9 low 667.4); source to mux output 83.6 ps from clk_a, 80.1 ps from clk_b
     fast (FF): shortest high 498.7 ps, low 501.3 ps (clk_a high 498.7 low 501.3, clk_b high 666.6 low 666.7); source to mux output 48.6 ps from clk_a, 46.4 ps from clk_b
     SWITCH NETLIST FAIL: 24 switches at 3 clock offsets and 2 corners; resume at most 51 cycles (limit 64)
     switch_netlist: failed, listed in signoff/pending

* clock tree check, PASS in both rate modes at both corners:

  =======  ======  ================  ===========
  mode     corner  insertion (ps)    skew (ps)
  =======  ======  ================  ===========
  func_a   SS      329.1             24.3
  func_a   FF      222.8             22.5
  func_b   SS      325.4             24.3
  func_b   FF      220.5             22.5
  =======  ======  ================  ===========

* floorplan check with the written abstract: 54.4% of the core less the
  keep-out placed (52.7% at the floorplan), SLVT 1,461 of 69,065 cells
  (2.1%), channels of 18.252 um between the SRAM pairs, eight chains, no
  obstruction or pin of the abstract over the keep-out and no M6 or M7 shape
  of the database there, PASS.

The mux path is the same set of cells as in release 1.0 and gives the same
phase to 0.1 ps. The ECO that brought it to 499.8 ps was made on release
1.0's layout and is not carried to this one.

Release bars
------------

``signoff run signoff/tsc.toml --release -D flow=build/flow --out
build/signoff_release -j 8`` then ran in the same clone on this build, from
07:43 to 07:57, beside ``make closure-report``. It judged every check again
and compared the build's figures with the ``runs/signoff.csv`` that the run
had recorded:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The listed miss ``switch_netlist`` is the project's own row and did not
enter the verdict. ``make closure-report`` on the same database gave the
closure note's figures, and its whole-design slack equals the sign-off
command's in every mode and corner.

What it shows and what it does not
----------------------------------

The three mends are covered by the testbench runs named in the verification
document, which passed here on RTL and on both netlists. The kept AHB access
has a bound: when ``hresetn`` falls again before it has started, a second
access waiting behind it is dropped, as the interface specification states.
The drc check read 62 of the die's 308 windows, as in every run, so the
trunk's new width was judged only where a window fell on it.
