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

The picture shows the routed design (run `2026-12-21-first-route`): the SRAM
row along the north edge, the keep-out of the sample-clock PLL at the
south-west corner with the clock mux just above it, and the cells coloured
by unit: the correction path in blue, the FFT and capture in orange, the
averager in green, the spur search in light green, the estimator in teal, the
loop filter in purple and the register file in red.

**Status: not signed off.** RESULT_STATUS

RTL freeze: the RTL is frozen at commit `ca551ed` (unchanged since
`1871862`), with the outline of 217.944 x 136.080 um (run record
`runs/2026-12-21-rtl-freeze.rst`).

| target | required | measured | run |
|---|---|---|---|
RESULT_TABLE

## What is closed and what is open

RESULT_CLOSED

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
database, and the project's floorplan check. A clean clone passed it in 35.5
minutes at commit `2d3ccb5`; global placement takes about 15 of them.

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
- `doc/verification.rst`: the testbench and the project's own simulations
- `runs/`: the table of runs and a record of each run that decided something
