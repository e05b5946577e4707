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

![Placed tsc, cells coloured by unit](doc/images/tsc_placed.png)

The picture shows the placed design of 65,397 synthesised cells (run
`2026-12-21-placement-2`): the SRAM row along the north edge, the keep-out
of the sample-clock PLL at the south-west corner, the correction path in
blue, the FFT and capture in orange, the averager in green, the spur search
in light green, the estimator in teal, the loop filter in purple and the
register file in red.

**Status: not signed off.** The design is placed, not yet routed. The
figures below come from the RTL and flow of commit `cd0a86d` (the switch
simulation from `620f583`, whose only change is to its own testbench),
unless a row names another run.

| target | required | measured | run |
|---|---|---|---|
| core clock, mode A | 1.0 GHz at SS, 30 ps setup uncertainty | placed, before the tree: WNS -4.8 ps, TNS -12.6 ps (5 averager endpoints) | `2026-12-21-placement-2` |
| core clock, mode B | 750 MHz at SS, 40 ps | placed, before the tree: WNS +318.5 ps | `2026-12-21-placement-2` |
| scan shift | 100 MHz | placed, before the tree: WNS +775.3 ps | `2026-12-21-placement-2` |
| hold at SS and FF | 8 ps uncertainty | not measured before the tree | open |
| latency, sample in to corrected sample out | at most 13 cycles | 12 cycles in both modes | bench `test=workload`, `test=func_b` |
| throughput | 4 samples a clock | 4.000 | bench `test=workload` |
| core tree skew, each rate mode | at most 80 ps | 97 ps in a stock-tree trial, no trunk of our own | open: `2026-12-21-tree-trial` |
| core tree insertion, each rate mode | at most 350 ps | 473 ps in the same trial | open: `2026-12-21-tree-trial` |
| rate switch: shortest core clock phase | at least 500 ps | 500.0 ps (a whole `clk_a` half period) | `scripts/run_switch_sim` |
| rate switch: output back | within 64 cycles | 26 cycles | `scripts/run_switch_sim` |
| SLVT share | at most 32% of cells | 0.1% placed (75 of 63,411 cells) | `2026-12-21-placement-2` |
| starting utilization | 53% | 52.6% of the core less the keep-out (48.3% of the core) | `2026-12-21-placement-2` |
| static IR drop | 3% per rail | not run (no routed design) | open |
| size | about 50,000 placed cells | 65,397 cells at synthesis with `TERMS` = 2 | open: `runs/2026-12-21-terms.rst` |

## What is closed and what is open

Closed: the specification, the reference model, the full RTL, the testbench
(twelve runs, all passing, with mutants caught at 26 of 30 and 17 of 20),
the rate-switch simulation, the four-state reset simulation, and placement
within the placement timing goal (5% of the period) in all three modes.

Open (size, clock tree and scan flush also stand in `signoff/pending`):

- Size. `TERMS` is 2, the value nearest the planned 50,000 cells, and the
  design still synthesises to 65,397. The background engine alone takes about
  45,000. With two terms the correction meets the 12-bit floor only up to
  0.22 of Nyquist; three terms reach 0.40 and four reach 0.80.
- Clock tree: a trial with the stock tree builder missed both budgets (473 ps
  insertion, 97 ps skew). Our own trunk from the mux to the core centre is
  not built yet.
- Routing, GDS, hand-off views and every sign-off check after placement: not
  yet run.
- SLVT share: the floorplan stage moves synthesis's SLVT cells to LVT and
  repair brings back only what timing needs; the placed design holds 75 SLVT
  cells of 63,411. Not yet measured after a tree and routing.
- Scan flush: the chains are stitched in the flow, but the shift simulation
  through every chain is not written yet.
- A converter that does not follow a rate switch is not detected. Software
  must move the converter to the new clock before it writes `RATE_B`; the
  block then discards the groups of the first 8 cycles (review finding R14).

## Using the repository

Tools: the `signoff` command installed on this machine (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform and fakeram macros, OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, and Python 3 with NumPy.

Test command (what CI runs):

    make ci

It runs `signoff run signoff/tsc.toml --only lock,design,bench,mutants`, the flow
through global placement and scan stitching with its constraint, macro and
supply checks, `signoff run --early` on the globally placed database, and the
project's floorplan check.

Other targets:

| target | does |
|---|---|
| `make model` | designs the filter, writes `rtl/tsc_coeff_pkg.sv`, runs the filter and loop checks |
| `make cases` | writes the bench's cases into `tests/cases/` from the model |
| `make place` | synthesis, floorplan, grid, scan, placement and placed timing |
| `make switch-sim` | the rate-switch simulation |
| `make reset-sim` | the four-state reset simulation |
| `make picture` | the layout picture above |

Build results go to `build/`, which is not committed.

## Documents

- `doc/specification.rst`: the plan, with its floorplan and clocking
- `doc/interface.rst`: ports, registers, resets and collisions
- `doc/design_review.rst`: the findings of the plan reviews and their covers
- `doc/verification.rst`: the project's own simulations
- `runs/`: the table of runs and a record of each run that decided something
