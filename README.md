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

**Status: release 1.0 signed off; release 1.1 built, not yet released.**
Release 1.0 (tag `v1.0`) passed sign-off in run
`2026-12-23-uninterrupted-signoff`, one `make signoff` of commit `1956cdf` in
a fresh clone, which repeated the release run `2026-12-23-release` to the
byte. It misses one target, the 500 ps phase at the mux output in the
netlist switch simulation (497.6 ps at SS).

Release 1.1 is an ECO on release 1.0's routed database that rebalances the
rise and fall of the `clk_a` path to the mux output (run record
`2026-12-23-mux-balance-eco`). It gives the `clk_a` port buffer and the
mux's NOR join new masters in place, routes their five nets again, and
leaves every other cell where it was. Its own sign-off configuration,
`signoff/tsc_eco.toml`, holds it to the released database and ended with
`SIGNOFF PASS tsc_eco: 29 passed` on the development build of that record. The phase
target is met at FF and still missed by 0.12 ps at SS (499.8 ps), the third
attempt at it, so it stays in `signoff/pending`. The uninterrupted
`make signoff` of a release commit that builds release 1.0 and then the ECO
from a clean checkout has not run yet, so there is no `v1.1` tag.

Changed against release 1.0:

| what | release 1.0 | release 1.1 |
|---|---|---|
| `clk_a` port buffer | `BUFx4_ASAP7_75t_SL` | `BUFx3_ASAP7_75t_SL` |
| `u_clock_mux/u_join` | `NOR2x2_ASAP7_75t_SL` | `NOR2x1_ASAP7_75t_L` (RTL patch `eco/tsc_clock_mux.patch`) |
| RTL, flow scripts, constraints | | unchanged; the patch applies to a copy |
| sign-off settings | `signoff/tsc.toml` | `signoff/tsc_eco.toml`, sharing `signoff/tsc.common.toml` |

RTL freeze: the RTL was frozen at commit `ca551ed` with the outline of
217.944 x 136.080 um (run record `2026-12-21-rtl-freeze`). Since
then only the clock mux's join and core scan mux changed, to balance their
rise and fall (design review R8); the outline stayed.

Release 1.0's figures come from `2026-12-23-release` and its repeat
`2026-12-23-uninterrupted-signoff`, release 1.1's from the ECO's build in
`2026-12-23-mux-balance-eco`, made with the ECO scripts and configuration
of commit `4d0500d` on a copy of the uninterrupted run's release 1.0 build.

| target | required | release 1.0 | release 1.1 |
|---|---|---|---|
| core clock, mode A | 1.0 GHz at SS, 30 ps setup uncertainty | setup +21.3 ps at SS (extracted) | setup +21.3 ps at SS (extracted) |
| core clock, mode B | 750 MHz at SS, 40 ps | setup +344.6 ps at SS | setup +344.6 ps at SS |
| scan shift | 100 MHz | setup +326.6 ps at SS | setup +326.6 ps at SS |
| hold at SS and FF | 8 ps uncertainty | mode A +12.3 ps, mode B +12.3 ps, shift +2.6 ps (all at FF) | mode A +12.3 ps, mode B +12.3 ps, shift +2.6 ps (all at FF) |
| latency, sample in to corrected sample out | at most 13 cycles | 12 cycles in both modes (bench `test=workload`, `test=func_b`) | the same |
| throughput | 4 samples a clock | 4.000 (bench `test=workload`) | the same |
| core tree skew, each rate mode | at most 80 ps | 21.8 ps in both modes at SS, 20.1 ps at FF | 21.9 ps in both modes at SS, 20.2 ps at FF |
| core tree insertion, each rate mode | at most 350 ps | 328.8 ps in mode A, 324.7 ps in mode B, at SS | 322.9 ps in mode A, 323.2 ps in mode B, at SS |
| rate switch: shortest core clock phase | at least 500 ps | RTL 500.0 ps; routed netlist with SDF: high phase 497.6 ps at SS and 498.7 ps at FF in mode A (open) | RTL 500.0 ps; routed netlist with SDF: high phase 499.8 ps at SS and 500.0 ps at FF in mode A (open at SS) |
| rate switch: output back | within 64 cycles | at most 52 cycles on RTL, 51 on the routed netlist | the same |
| SLVT share | at most 32% of cells | 2.1% (1,430 of 69,154 cells) | 2.1% (1,429 of 69,154 cells) |
| starting utilization | 53% | 52.6% of the core less the keep-out at the floorplan | the same floorplan |
| static IR drop | 3% per rail | VDD 1.43%, VSS 2.17%, from the bump points | VDD 1.43%, VSS 2.17%, from the bump points |
| size | about 50,000 placed cells, an estimate | 69,154 placed (65,811 at synthesis) with `TERMS` = 2. The background engine alone is about 41,000 cells and does not scale with `TERMS`. | the same cells, two of them resized |
| scan | eight chains, flushed | 5,642 flops in chains of 791, 792 and 100, all flushed | the same chains, all flushed on the ECO's netlist |
| DRC and LVS | clean | LVS passes; DRC no class beyond a stock block's; 0 router markers | the same |

Where each mode of release 1.0 closed, by path class and interface, is in
`doc/closure.rst`.

## What is closed and what is open

Closed: the specification with the planned size by unit, the reference
model, the full RTL, the testbench (twelve runs, all passing on RTL and on
both netlists, 97.1% of lines and 95.0% of branches, mutants caught at 29
of 30 and 18 of 20, the three left argued in the verification document),
the converter's rate-switch sequence at the ports and its simulation in both
directions, the four-state reset simulation, the scan flush, the core tree
within both budgets in both rate modes, setup and hold in all three modes
at every corner, static IR drop, the crossings, equivalence, routing, DRC
and LVS, the hand-off views, the integration notes and CI. For release 1.0
also one uninterrupted `make signoff` of a landed commit at `SIGNOFF PASS`
with every project script run inside it. For release 1.1 the ECO and its
sign-off configuration, run on the development build.

Open:

- The core clock's high phase in mode A at the mux output misses 500 ps at
  SS in both releases: 497.6 ps in release 1.0 and 499.8 ps in release 1.1
  (`signoff/pending`, `switch_netlist` and `switch_netlist_eco`). Three
  attempts have been made. In release 1.1 the falling edge of `clk_a` still
  reaches the mux output 0.12 ps sooner than the rising edge at SS. A cell
  flavour, which keeps the routing, is the finest step left, and none
  brings SS and FF within 0.05 ps together.
- Release 1.1 has no release run yet: one uninterrupted `make signoff` of
  a release commit from a clean checkout (about five hours on eight
  threads, the ECO's detailed routing alone 50 minutes), its record, and the
  tag `v1.1`. The hand-off views of release 1.1 are built by `make eco` from
  the ECO's database.
- The ECO's retry after DRT-1231 ran with the stub router only for the case
  in which every attempt stops (`tests/eco/run_mux_eco_retry`, which failed
  the ECO as it must); the case of one stop followed by the kit's router
  was not run, since it takes a full ECO route.
- The ECO's routing script repeats the retry and marker checks of the
  release 1.0 ECO round (`flow/eco.tcl`), which stays unchanged with release
  1.0.
- Setup in mode A is +21.3 ps at SS in the release run and its repeat but
  was +0.2 ps in the closing run, whose mux cells and trunk wire differed:
  a change of inputs moves the margin by about 20 ps through placement. Hold
  in shift is +2.6 ps at FF on an AHB output.
- A converter that does not follow the switch sequence is not detected
  (review finding R14): no port reports the switch.
- The antenna check finds nothing because the kit's technology file has no
  antenna rules; the SRAM timing and power figures rest on typical-only
  fakeram views and are estimates.
- Sign-off's drc check runs the deck on a sample of the die's windows, as
  the command does by default. Its routing check holds the trunk's
  non-default-rule wires to the LEF's spacing, not to the rule's.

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
supply checks of each mode, `signoff run --early` on the stitched database,
the project's floorplan check, and the lock and design checks of
`signoff/tsc_eco.toml` on a copy of the RTL with the ECO's patches. A clean
clone with an empty HOME passed it in 16.5 minutes at commit `83e8ba1` on an
otherwise idle machine (14.4 minutes at `96a4b59`, before the ECO's check).

Other targets:

| target | does |
|---|---|
| `make model` | designs the filter, writes `rtl/tsc_coeff_pkg.sv`, runs the filter and loop checks |
| `make cases` | writes the bench's cases into `tests/cases/` from the model |
| `make place` | synthesis, floorplan, grid, scan, placement and placed timing |
| `make route` | clock tree, routing, ECO, final database and GDS |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode |
| `make eco` | the ECO of release 1.1 on the final database of release 1.0: the RTL with the patches of `eco/` and its synthesis, the ECO, its final database, GDS and hand-off views |
| `make signoff` | all of the above from a clean checkout, then `signoff run` with `signoff/tsc.toml` on release 1.0 and with `signoff/tsc_eco.toml` on the ECO, and the project's own scripts on each |
| `make scan-flush` | the scan shift simulation through all eight chains of the final netlist |
| `make check-clock-tree` | skew and insertion of the core tree in both rate modes at SS and FF |
| `make check-floorplan` | utilization, SLVT share and the floorplan and scan rules |
| `make switch-sim` | the rate-switch simulation |
| `make switch-netlist` | the rate-switch simulation on the final netlist with SDF delays at SS and FF |
| `make reset-sim` | the four-state reset simulation |
| `make closure-report` | the worst setup and hold of each path class in each mode at SS and FF |
| `make picture` | the layout picture above |

Hand-off views of release 1.0, written by `make views` (which `make signoff`
runs first) into `build/flow/views/` from the tagged commit. `make eco`
writes the same views of release 1.1 from the ECO's database into
`build/eco/views/`:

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

`BUILD=build/NAME` puts a run in a folder of its own, and
`ECO_BUILD=build/NAME` does the same for the ECO, which starts from the final
database in `BUILD`. Build results go to `build/`, which is not committed.

## Documents

- `doc/specification.rst`: the plan, with its floorplan and clocking
- `doc/interface.rst`: ports, registers, resets and collisions
- `doc/design_review.rst`: the findings of the plan reviews and their covers
- `doc/integration.rst`: clocks, switch sequence, resets, scan hook-up, port budgets, supply and hand-off views for the chip
- `doc/verification.rst`: the testbench and the project's own simulations
- `doc/closure.rst`: where each mode closed, by path class and interface
- `runs/`: the table of runs and a record of each run that decided something
