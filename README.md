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

**Status: not signed off, since the size target is missed; the sign-off
command passes.** `make signoff` ran from a fresh clone to GDS (run `2026-12-22-clean-signoff`, the files of commit
`caaf6a2`), and `signoff run signoff/tsc.toml` ended with `SIGNOFF PASS tsc:
28 passed`. The project's own scripts pass on the same database: the scan
flush, the reset and rate-switch simulations and the clock tree check passed
in the run, and the floorplan check, whose chain trace stopped after five
buffers in the run, passes with the trace fixed in commit `4b01c85`. The one
target still open is the size: the design has about 66,000 cells against
about 50,000 planned, which stands in `signoff/pending`. The figures below
come from that run unless a row names another.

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
| rate switch: shortest core clock phase | at least 500 ps | 500.0 ps (a whole `clk_a` half period) | `make switch-sim` on the frozen RTL |
| rate switch: output back | within 64 cycles | 26 cycles | `make switch-sim` on the frozen RTL |
| SLVT share | at most 32% of cells | 1.9% (1,311 of 69,528 cells) | `make check-floorplan`, `2026-12-22-clean-signoff` |
| starting utilization | 53% | 52.6% of the core less the keep-out at the floorplan | `2026-12-22-clean-signoff` |
| static IR drop | 3% per rail | VDD 1.43%, VSS 2.15%, from the bump points | `2026-12-22-clean-signoff` |
| size | about 50,000 placed cells | 65,810 at synthesis, 69,528 placed with `TERMS` = 2 | open: `runs/2026-12-21-terms.rst` |
| scan | eight chains, flushed | 5,642 flops in chains of 791, 792 and 100, all flushed | `make scan-flush`, `2026-12-22-clean-signoff` |
| DRC and LVS | clean | LVS passes; DRC no class beyond a stock block's; 0 router markers | `2026-12-22-clean-signoff` |

## What is closed and what is open

Closed: the specification, the reference model, the full RTL and its freeze,
the testbench (twelve runs, all passing on RTL and both netlists, 96.4% of
lines and 93.7% of branches, mutants caught at 27 of 30 and 17 of 20), the
rate-switch simulation, the four-state reset simulation, the scan flush, the
core tree within both budgets in both rate modes, setup and hold in all three
modes at every corner, static IR drop, the crossings, equivalence, routing,
DRC and LVS, the hand-off views, and CI.

Open:

- Size (in `signoff/pending`). `TERMS` is 2, the value nearest the planned
  50,000 cells, and the design still synthesises to 65,810. The background
  engine alone takes about 45,000. With two terms the correction meets the
  12-bit floor only up to 0.22 of Nyquist; three terms reach 0.40 and four
  reach 0.80.
- A converter that does not follow a rate switch is not detected. Software
  must move the converter to the new clock before it writes `RATE_B`; the
  block then discards the groups of the first 8 cycles (review finding R14).
- The antenna check finds nothing because the kit's technology file has no
  antenna rules; the SRAM timing and power figures rest on typical-only
  fakeram views and are estimates.
- Sign-off's drc check runs the deck on a sample of 62 of the die's 308
  windows, as the command does by default.
- `make signoff` has not yet passed in one go. In the clean run the ECO
  stage failed or was stopped four times and was mended between attempts,
  make resumed at the ECO with every earlier stage kept, and the floorplan
  check then failed on its own chain trace (run record
  `runs/2026-12-22-clean-signoff.rst`). An uninterrupted run of the landed
  commit is the next check.
- The core tree's insertion of 341.7 ps leaves 8 ps to its 350 ps budget.
- CI takes about 29 minutes, over the 20-minute aim; global placement is
  about 15 of them.

## Using the repository

Tools: the `signoff` command installed on this machine (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform and fakeram macros, OpenROAD, Yosys
with `read_slang`, KLayout (through the ORFS GDS merge), Verilator, Icarus
Verilog, and Python 3 with NumPy.

Test command (what CI runs):

    make ci

It runs `signoff run signoff/tsc.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement and scan stitching with its constraint,
macro and supply checks, `signoff run --early` on the globally placed
database, and the project's floorplan check. A clean clone with an empty
HOME passed it in 28.5 minutes at commit `4b01c85`.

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
