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

The picture shows the routed design (run `2026-12-22-clean-signoff`): the SRAM
row along the north edge, the keep-out of the sample-clock PLL at the
south-west corner with the clock mux just above it, and the cells coloured
by unit: the correction path in blue, the FFT and capture in orange, the
averager in green, the spur search in light green, the estimator in teal, the
loop filter in purple and the register file in red.

**Status: not signed off.** The last sign-off pass is that of run
`2026-12-22-clean-signoff` (the files of commit `caaf6a2`, `SIGNOFF PASS
tsc: 28 passed`), which needed the ECO stage mended between attempts. The
latest run, `2026-12-22-second-signoff` (the files of commit `2fa57dc`,
resumed once at detailed routing), ended `SIGNOFF FAIL` on two checks,
electrical and clocks, because its flow had taken the port buffers off
`clk_a` and `clk_b`. Commit `d767f4e` puts them back, and with them the flow
is that of the passing run plus a setup margin at global routing and a more
robust ECO. One uninterrupted `make signoff` of the landed commit is the next
step. The planned size is now derived by unit from the frozen RTL (about
66,000 cells at synthesis, about 70,000 placed) and is met. The figures
below come from the clean sign-off run unless a row names another.

RTL freeze: the RTL is frozen at commit `ca551ed` (unchanged since
`1871862`), with the outline of 217.944 x 136.080 um (run record
`runs/2026-12-21-rtl-freeze.rst`).

| target | required | measured | run |
|---|---|---|---|
| core clock, mode A | 1.0 GHz at SS, 30 ps setup uncertainty | setup +10.0 ps at SS (extracted) | `2026-12-22-clean-signoff` |
| core clock, mode B | 750 MHz at SS, 40 ps | setup +333.3 ps at SS | `2026-12-22-clean-signoff` |
| scan shift | 100 MHz | setup +339.4 ps at SS | `2026-12-22-clean-signoff` |
| hold at SS and FF | 8 ps uncertainty | mode A +8.6 ps, mode B +8.6 ps, shift +7.5 ps (all at FF) | `2026-12-22-clean-signoff` |
| latency, sample in to corrected sample out | at most 13 cycles | 12 cycles in both modes | bench `test=workload`, `test=func_b` |
| throughput | 4 samples a clock | 4.000 | bench `test=workload` |
| core tree skew, each rate mode | at most 80 ps | 34.1 ps in mode A and in mode B at SS, 30.6 ps at FF | `make check-clock-tree`, `2026-12-22-clean-signoff` |
| core tree insertion, each rate mode | at most 350 ps | 341.7 ps in mode A, 337.8 ps in mode B, at SS | `make check-clock-tree`, `2026-12-22-clean-signoff` |
| rate switch: shortest core clock phase | at least 500 ps | RTL: 500.0 ps (a whole `clk_a` half period); netlist with SDF after the tree: low phase 489.8 ps at SS and 497.4 ps at FF in mode A (492.3 ps at SS routed, without the source clocks' port buffers, in `2026-12-22-second-signoff`), from the mux path's duty-cycle distortion, which the switch does not add to (open, in `signoff/pending`) | `make switch-sim` at commit `8e7d01f`; `scripts/run_switch_netlist` on the development database after the tree |
| rate switch: output back | within 64 cycles | at most 52 cycles with software polling `IRQ_STATUS` back to back, in the switch sequence of the interface specification | `make switch-sim` at commit `8e7d01f` |
| SLVT share | at most 32% of cells | 1.9% (1,311 of 69,528 cells) | `make check-floorplan`, `2026-12-22-clean-signoff` |
| starting utilization | 53% | 52.6% of the core less the keep-out at the floorplan | `2026-12-22-clean-signoff` |
| static IR drop | 3% per rail | VDD 1.43%, VSS 2.15%, from the bump points | `2026-12-22-clean-signoff` |
| size | planned by unit: about 66,000 at synthesis, about 70,000 placed (specification, Planned size) | 65,810 at synthesis, 69,528 placed (69,693 in `2026-12-22-second-signoff`) with `TERMS` = 2 | `2026-12-22-size-by-unit`, `2026-12-22-clean-signoff` |
| scan | eight chains, flushed | 5,642 flops in chains of 791, 792 and 100, all flushed | `make scan-flush`, `2026-12-22-clean-signoff` |
| DRC and LVS | clean | LVS passes; DRC no class beyond a stock block's; 0 router markers | `2026-12-22-clean-signoff` |

## What is closed and what is open

Closed: the specification with the planned size by unit, the reference
model, the full RTL and its freeze, the testbench (twelve runs, all passing
on RTL, and on both netlists with the bench of commit `2fa57dc`, 97.1% of lines and 95.0% of branches, mutants
caught at 29 of 30 and 18 of 20, the three left argued in the verification
document), the converter's rate-switch sequence at the ports and its
simulation in both directions, the four-state reset simulation, the scan
flush, the core tree within both budgets in both rate modes, setup and hold
in all three modes at every corner, static IR drop, the crossings,
equivalence, routing, DRC and LVS, the hand-off views, the integration notes,
and CI.

Open:

- One uninterrupted `make signoff` of a landed commit at `SIGNOFF PASS`. The
  clean run needed its ECO mended, and the second run stopped once on a
  fault of its own routing script and then failed sign-off on the port
  buffers it had removed (run record `runs/2026-12-22-second-signoff.rst`).
  The ECO's retry paths are written but have not been exercised by a run.
- The core clock's low phase in mode A is about 10 ps short of 500 ps at
  the mux output at SS (489.8 ps in the netlist simulation), from the rise
  and fall imbalance of the mux path and the trunk (`signoff/pending`). The
  stage-by-stage figures are in the second run's record; the trunk's long
  wire and the mux cells are the next places to balance.
- The core tree's insertion was 341.7 ps in the last passing run, 8 ps under
  its 350 ps budget, and func_a's setup slack +8 to +10 ps. No cut has
  landed: the one with a plain cause, the source clocks' port buffers, is
  required by sign-off.
- A converter that does not follow the switch sequence is not detected
  (review finding R14): no port reports the switch.
- CI passed in 28.8 minutes at commit `605ad8c` while a routing run shared
  the machine (bench beside synthesis 6 minutes, global placement 15, the
  last checks side by side 5), over the 20-minute aim. Global placement is
  most of what is left, and an unloaded timing has not been taken.
- The antenna check finds nothing because the kit's technology file has no
  antenna rules; the SRAM timing and power figures rest on typical-only
  fakeram views and are estimates.
- Sign-off's drc check runs the deck on a sample of the die's windows, as
  the command does by default.
- The release (hand-off views from a release commit, `signoff run --release`
  and the tag) waits for the closing run.

## Using the repository

Tools: the `signoff` command installed on this machine (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform and fakeram macros, OpenROAD, Yosys
with `read_slang`, KLayout (through the ORFS GDS merge), Verilator, Icarus
Verilog, and Python 3 with NumPy.

Test command (what CI runs):

    make ci

It runs `signoff run signoff/tsc.toml --only lock,design,bench,coverage,mutants`
beside synthesis, the flow through global placement and scan stitching, and
then side by side the constraint, macro and supply checks of each mode,
`signoff run --early` on the globally placed database and the project's
floorplan check. A clean clone with an empty HOME passed it in 28.8 minutes
at commit `605ad8c`, with a routing run on the same machine.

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
| `make picture` | the layout picture above |

`BUILD=build/NAME` puts a run in a folder of its own. Build results go to
`build/`, which is not committed.

## Documents

- `doc/specification.rst`: the plan, with its floorplan and clocking
- `doc/interface.rst`: ports, registers, resets and collisions
- `doc/design_review.rst`: the findings of the plan reviews and their covers
- `doc/integration.rst`: clocks, switch sequence, resets, scan hook-up, port budgets, supply and hand-off views for the chip
- `doc/verification.rst`: the testbench and the project's own simulations
- `runs/`: the table of runs and a record of each run that decided something
