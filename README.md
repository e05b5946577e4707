# Jena-TSC

Jena-TSC is the timing-skew correction and calibration back end of a
four-channel, 4 GS/s time-interleaved ADC. Every core clock it takes four
12-bit samples and returns four corrected 16-bit samples 12 cycles later,
through a two-rate multivariate polynomial reconstructor whose fixed
subfilters are shared by all channels and weighted by per-channel skew
values. In the background it captures 1,024-sample blocks, transforms them
with a windowed in-place FFT, averages power and tone-referenced bins, finds
the strongest tones and their interleaving images, and updates the skew
values. A 32-bit AHB-Lite slave configures it. The block is one flat level,
`tsc`, in ASAP7 with eight SRAMs, and runs from either of two converter clocks
(1.0 GHz in mode A, 750 MHz in mode B) through a glitch-free mux.

![Routed tsc](doc/images/tsc_routed.png)

The picture shows the routed design of the release run
(`2026-12-23-release`): the SRAM row along the north edge, the keep-out of
the sample-clock PLL at the south-west corner with the clock mux just above
it, and the cells coloured by unit: the correction path in blue, the FFT and
capture in orange, the averager in green, the spur search in light green,
the estimator in teal, the loop filter in purple and the register file in
red.

**Status: signed off, release 1.0.** Run `2026-12-23-uninterrupted-signoff`
ran `make signoff SIGNOFF_ARGS=--record` once, in a fresh clone of commit
`1956cdf` with an empty build folder, with every project script inside it
(the netlist switch simulation missed only the phase limit that stays
open), and make exited 0 with `SIGNOFF PASS tsc: 28 passed`. Its flow, constraints
and RTL equal those of the release run `2026-12-23-release` (commit
`178aa5b`, scripts of `e4812f3`, two make calls), and it repeated that run
to the byte: the same routed and final databases and the same figures. The
release bars (`signoff run signoff/tsc.toml --release`) on the release
run's build ended `SIGNOFF PASS tsc: 29 passed`, the record check included.
The release commit is the one tagged `v1.0`, whose flow, constraints, RTL
and sign-off configuration equal those of both runs. The closing run
`2026-12-23-closing-signoff` (commit `eb8cd21`) passed sign-off too, with
the earlier OR and AO22 mux and a trunk of default width. Every figure below
comes from the release run and its repeat unless a row names another.

RTL freeze: the RTL was frozen at commit `ca551ed` with the outline of
217.944 x 136.080 um (run record `2026-12-21-rtl-freeze`). Since
then only the clock mux's join and core scan mux changed, to balance their
rise and fall (design review R8); the outline stayed.

| target | required | measured | run |
|---|---|---|---|
| core clock, mode A | 1.0 GHz at SS, 30 ps setup uncertainty | setup +21.3 ps at SS (extracted) | `2026-12-23-release`, `2026-12-23-uninterrupted-signoff` |
| core clock, mode B | 750 MHz at SS, 40 ps | setup +344.6 ps at SS | `2026-12-23-release`, `2026-12-23-uninterrupted-signoff` |
| scan shift | 100 MHz | setup +326.6 ps at SS | `2026-12-23-release`, `2026-12-23-uninterrupted-signoff` |
| hold at SS and FF | 8 ps uncertainty | mode A +12.3 ps, mode B +12.3 ps, shift +2.6 ps (all at FF) | `2026-12-23-release`, `2026-12-23-uninterrupted-signoff` |
| latency, sample in to corrected sample out | at most 13 cycles | 12 cycles in both modes | bench `test=workload`, `test=func_b` |
| throughput | 4 samples a clock | 4.000 | bench `test=workload` |
| core tree skew, each rate mode | at most 80 ps | 21.8 ps in mode A and in mode B at SS, 20.1 ps at FF | `make check-clock-tree`, `2026-12-23-release`, `2026-12-23-uninterrupted-signoff` |
| core tree insertion, each rate mode | at most 350 ps | 328.8 ps in mode A, 324.7 ps in mode B, at SS | `make check-clock-tree`, `2026-12-23-release`, `2026-12-23-uninterrupted-signoff` |
| rate switch: shortest core clock phase | at least 500 ps | RTL: 500.0 ps (a whole `clk_a` half period); routed netlist with SDF: high phase 497.6 ps at SS and 498.7 ps at FF in mode A, from the mux path's duty-cycle distortion, which the switch does not add to (open, in `signoff/pending`; 489.8 ps low phase with the OR and AO22 of the closing run) | `make switch-sim`, `make signoff` in `2026-12-23-release`, `2026-12-23-uninterrupted-signoff` |
| rate switch: output back | within 64 cycles | at most 52 cycles on RTL, 51 on the routed netlist, with software polling `IRQ_STATUS` back to back | `make switch-sim`, `make signoff` in `2026-12-23-release`, `2026-12-23-uninterrupted-signoff` |
| SLVT share | at most 32% of cells | 2.1% (1,430 of 69,154 cells) | `make check-floorplan`, `2026-12-23-release`, `2026-12-23-uninterrupted-signoff` |
| starting utilization | 53% | 52.6% of the core less the keep-out at the floorplan | `2026-12-23-release`, `2026-12-23-uninterrupted-signoff` |
| static IR drop | 3% per rail | VDD 1.43%, VSS 2.17%, from the bump points | `2026-12-23-release`, `2026-12-23-uninterrupted-signoff` |
| size | planned by unit: about 66,000 at synthesis, about 70,000 placed (specification, Planned size) | 65,811 at synthesis, 69,154 placed, with `TERMS` = 2 | `2026-12-22-size-by-unit`, `2026-12-23-release`, `2026-12-23-uninterrupted-signoff` |
| scan | eight chains, flushed | 5,642 flops in chains of 791, 792 and 100, all flushed | `make scan-flush`, `2026-12-23-release`, `2026-12-23-uninterrupted-signoff` |
| DRC and LVS | clean | LVS passes; DRC no class beyond a stock block's; 0 router markers | `2026-12-23-release`, `2026-12-23-uninterrupted-signoff` |

Where each mode closed, by path class and interface, is in
`doc/closure.rst`.

## What is closed and what is open

Closed: the specification with the planned size by unit, the reference
model, the full RTL, the testbench (twelve runs, all passing on RTL and on
both netlists in the release run, 97.1% of lines and 95.0% of branches,
mutants caught at 29 of 30 and 18 of 20, the three left argued in the
verification document), the converter's rate-switch sequence at the ports
and its simulation in both directions, the four-state reset simulation, the
scan flush, the core tree within both budgets in both rate modes, setup and
hold in all three modes at every corner, static IR drop, the crossings,
equivalence, routing, DRC and LVS, one uninterrupted `make signoff` of a
landed commit at `SIGNOFF PASS` with every project script run inside it
(`2026-12-23-uninterrupted-signoff`), the hand-off views, the integration
notes and CI.

Open:

- The core clock's high phase in mode A is 2.4 ps short of 500 ps at the mux
  output at SS (497.6 ps in the netlist simulation, 498.7 ps at FF), from
  the rise and fall imbalance of the mux path (`signoff/pending`). The NOR
  join and the OAI22 scan mux cut it from 10.2 ps with the OR and the AO22,
  but no cell pair that we timed balances rise and fall at every corner.
- Setup in mode A is +21.3 ps at SS in the release run and its repeat but
  was +0.2 ps in the closing run, whose mux cells and trunk wire differed:
  a change of inputs moves the margin by about 20 ps through placement. Hold
  in shift is +2.6 ps at FF on an AHB output.
- No sign-off run has needed the ECO's repair or its retry paths. The
  retry after DRT-1231 and the full reroute ran in their own test
  (`tests/eco/run_eco_retry`, run record `2026-12-23-eco-retry`) with a
  router that stops on purpose, and passed there: one stop then incremental
  routing, three stops then the full reroute.
- A converter that does not follow the switch sequence is not detected
  (review finding R14): no port reports the switch.
- The antenna check finds nothing because the kit's technology file has no
  antenna rules; the SRAM timing and power figures rest on typical-only
  fakeram views and are estimates.
- Sign-off's drc check runs the deck on a sample of the die's windows, as
  the command does by default. Its routing check holds the trunk's
  non-default-rule wires to the LEF's spacing, not to the rule's.
- Release 1.0 (the tag `v1.0`) still has the CI of 28.8 minutes. CI now
  places without the timing-driven passes (commit `96a4b59`, after the
  tag, since it edits a flow script) and passed in 14.4 minutes on an idle
  machine (run record `2026-12-23-ci-placement`).

## Using the repository

Tools: the `signoff` command installed on this machine (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform and fakeram macros, OpenROAD, Yosys
with `read_slang`, KLayout (through the ORFS GDS merge), Verilator, Icarus
Verilog, and Python 3 with NumPy.

Test command (what CI runs):

    make ci

It runs `signoff run signoff/tsc.toml --only lock,design,bench,coverage,mutants`
beside synthesis, the flow through global placement and scan stitching in
`build/ci_flow` (placed without the timing-driven passes, which only resize
and buffer for slack), and then side by side the constraint, macro and
supply checks of each mode, `signoff run --early` on the stitched database
and the project's floorplan check. A clean clone with an empty HOME passed
it in 14.4 minutes at commit `96a4b59` on an idle machine.

Other targets:

| target | does |
|---|---|
| `make model` | designs the filter, writes `rtl/tsc_coeff_pkg.sv`, runs the filter and loop checks |
| `make cases` | writes the bench's cases into `tests/cases/` from the model |
| `make place` | synthesis, floorplan, grid, scan, placement and placed timing |
| `make route` | clock tree, routing, ECO, final database and GDS |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode |
| `make signoff` | all of the above from a clean checkout, then `signoff run signoff/tsc.toml` and the project's own scripts |
| `make scan-flush` | the scan shift simulation through all eight chains of the final netlist |
| `make check-clock-tree` | skew and insertion of the core tree in both rate modes at SS and FF |
| `make check-floorplan` | utilization, SLVT share and the floorplan and scan rules |
| `make switch-sim` | the rate-switch simulation |
| `make switch-netlist` | the rate-switch simulation on the final netlist with SDF delays at SS and FF |
| `make reset-sim` | the four-state reset simulation |
| `make closure-report` | the worst setup and hold of each path class in each mode at SS and FF |
| `make picture` | the layout picture above |

Hand-off views of release 1.0, written by `make views` (which `make signoff`
runs first) into `build/flow/views/` from the tagged commit:

| view | file | written by |
|---|---|---|
| layout | `6_final.gds` | ORFS `do-gds` from the flow's DEF |
| abstract | `tsc.lef` | `flow/views.tcl` |
| timing models at SS, TT and FF | `tsc_slow.lib`, `tsc_typical.lib`, `tsc_fast.lib` | `flow/views.tcl`, one session a corner |
| netlist | `6_final.v` | `flow/final.tcl` |
| parasitics | `6_final.spef` | `flow/final.tcl` |
| constraints of each mode | `tsc_func_a.sdc`, `tsc_func_b.sdc`, `tsc_shift.sdc` | `flow/mode_sdc.tcl` |

The integration notes say what each view holds and leaves out. The views
are build results and are not committed.

`BUILD=build/NAME` puts a run in a folder of its own. Build results go to
`build/`, which is not committed.

## Documents

- `doc/specification.rst`: the plan, with its floorplan and clocking
- `doc/interface.rst`: ports, registers, resets and collisions
- `doc/design_review.rst`: the findings of the plan reviews and their covers
- `doc/integration.rst`: clocks, switch sequence, resets, scan hook-up, port budgets, supply and hand-off views for the chip
- `doc/verification.rst`: the testbench and the project's own simulations
- `doc/closure.rst`: where each mode closed, by path class and interface
- `runs/`: the table of runs and a record of each run that decided something
