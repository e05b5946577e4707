Clean sign-off run
==================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone with an empty
build folder. It was started on commit ``7d23261``. The grid and hold-margin
fixes below landed while it ran, each before the first stage that reads the
changed file. The ECO stage then failed or was stopped four times and was mended each time
(section ECO), and make was started again in the same folder, where the
content stamps kept every stage before the ECO. So every stage ran the files
of commit ``caaf6a2``, and the RTL is that of the freeze. The run took from
02:14 to 06:26 with its restarts; detailed routing took 63.5 minutes on eight
threads and the sign-off command 24 minutes.

What changed from the first pass
--------------------------------

* Hold is repaired in every mode. After the tree and its repair in func_a,
  one session a mode repairs hold in func_b and in shift with a margin of
  20 ps, and global routing repairs func_a with 15 ps. The ECO runs one
  round a mode, each on freshly extracted wires.
* ``scan_in[0]`` to ``scan_in[7]`` get port buffers in the place stage.
* The mesh above M6 is as dense as the deck allows (table in the physical
  specification, section Power grid).
* The ECO repairs setup by threshold swaps first and keeps the swapped cells'
  wires, locks unchanged cells while new ones are legalised, and routes again
  after DRT-1231 without the wires of the pin's net.

Grid trials
-----------

The drop was judged on the first pass's final placement, with the supply
wiring rebuilt by each candidate grid and solved as sign-off solves it (same
resistances, instance powers and bump points). The first row reproduces
that run's sign-off figures.

==================================================  ========  ========
grid above M6 (width/pitch in um)                   VDD       VSS
==================================================  ========  ========
first pass: M7 0.544/10.8, M8 1.6/10.8, M9 1.6      3.44%     5.81%
M7 1.0/5.4, M8 1.8/5.6, M9 1.75/5.556               1.43%     2.07%
M7 0.544/5.4, M8 1.8/5.6, M9 1.75/5.556             1.55%     2.32%
M7 0.544/3.6, M8 1.8/5.6, M9 1.75/5.556             1.46%     2.10%
==================================================  ========  ========

The first pass had M8 at 5.4 um over the SRAM row and one M9 strap under
each bump column. The last row is the grid taken. The 1 um M7 straps broke
M7.W.2 (no M7 line wider than 0.64 um) on a trial GDS, so M7 keeps 0.544 um
and comes more often instead. The taken grid passed sign-off's drc on a trial GDS of the
first pass's cells without their signal wires. Earlier trials in which the M9
pairs came out in the wrong order, with the bumps over the other net's strap,
are left out.

Stages
------

.. code-block:: text

   synth: 65810 cells, 1.32E+04 um2 with SRAMs
   scan_stitch: chain 0 has 792 flops ... chain 7 has 100 flops
   cts:   [INFO RSZ-0032] Inserted 1081 hold buffers.           (func_a, 10 ps)
   hold_func_b: worst slack min -146.73, then 19.77              (3246 buffers)
   hold_shift:  worst slack min -60.84, then 18.42               (467 buffers)
   global_route: worst slack max -36.47 before repair, 0.14 after; hold 15.34
   detail_route: 2684, 34, 3, 2, 2, 0 violations in 63.5 minutes

With a margin of 20 ps the func_b session repaired 3,498 endpoints, most of
them core paths that the tree stage had left at 10 ps in func_a. Both modes
share those buffers, so func_a's hold gained the same margin; the cost is
about 3,200 cells. Global routing used 18.1% of the resources with no
overflow.

ECO
---

The ECO rounds read extracted wires. func_b and shift needed nothing (hold
+8.6 and +6.4 ps, setup over 300 ps). func_a came in at -9.66 ps on six
endpoints in the skew estimator, 10 ps below the global-route estimate.

1. Full move list: 7 threshold swaps and 1 pin swap took 25 nets off, and
   the router stopped on DRT-1231 at ``u_spur_search/list_valid[2]/SE``, a
   scan enable pin that the repair had not touched. The Tcl error carried
   only the code.
2. Swapped cells keep their wires, and a retry after DRT-1231 reads the pin
   from the router's log: 2 nets off, the same DRT-1231, and after the
   retry took that pin's net off the router worked over the whole die
   (6,495 markers at 60%). It was stopped.
3. Threshold swaps first: 8 swaps gave +10.0 ps with no net to route, but
   sign-off then found 30 open nets, because incremental global routing had
   taken the wires off every net of a swapped cell.
4. Swaps before incremental routing: the swap crashed in the router's
   callback (signal 11 in ``addDirtyNet``).
5. Swaps found in a session of their own and applied through the database:
   8 swaps, +10.0 ps, every wire kept, no net routed. This is the flow of
   commit ``caaf6a2``.

Sign-off
--------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 323 s
   PASS  electrical   19 of 19 items passed, 353 s
   PASS  slack        63 of 63 items passed, 355 s
   PASS  ir           2 of 2 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 1273 s
           note: the deck ran on 62 of the die's 308 windows; --seed draws others
   SIGNOFF PASS tsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============  ===============  ===============  =================
mode            setup SS (ps)    hold, worst      output hold
==============  ===============  ===============  =================
func_a          +10.0            +8.6 (FF)        +44.0 (FF)
func_b          +333.3           +8.6 (FF)        +44.0 (FF)
shift           +339.4           +7.5 (FF)        +8.2 (FF)
==============  ===============  ===============  =================

The worst setup path in func_a runs inside the skew estimator
(``op_negate`` to ``state[2]``). Static drop: VDD 1.43% and VSS 2.15% from
the bump points, at 94.4 mW in the workload. 346,436 um of signal wire, no
router marker, 17 figures written to ``runs/signoff.csv``.

The project's own scripts
-------------------------

The scan flush passed all eight chains (5,642 flops), and the reset and
rate-switch simulations passed. The clock tree check passed in both rate
modes at both corners:

===========  ==========  ===============  ==========  ==========================
mode         corner      insertion (ps)   skew (ps)   mux output rise/fall (ps)
===========  ==========  ===============  ==========  ==========================
func_a       SS          341.7            34.1        90.6 / 101.5
func_a       FF          236.6            30.6        54.8 / 57.7
func_b       SS          337.8            34.1        86.7 / 98.4
func_b       FF          234.2            30.6        52.5 / 55.9
===========  ==========  ===============  ==========  ==========================

The floorplan check failed in the run: it found chains 2 to 5 not stitched
and their 3,167 flops on no chain, while the scan flush traced them all. Its
chain trace followed at most five buffers, and hold repair in shift had put
more between ``scan_in`` and the first flop. With the trace fixed (commit
``4b01c85``) it passes on the same database: 69,528 cells, 1,311 of them SLVT
(1.9%), 54.5% of the core less the keep-out after routing, 52.6% at the
floorplan, all chain lengths as stitched. ``make signoff`` therefore
returned an error in this run, from that check alone.

Not checked
-----------

The insertion of 341.7 ps leaves 8 ps to the 350 ps budget. The SRAMs'
timing and power rest on their typical-only views. The drc check sampled 62
windows of 308.
