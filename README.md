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

The picture shows the routed design of releases 1.3 and 1.4 (run
`2026-12-24-release-1.3`): the SRAM row along the north edge, the keep-out of
the sample-clock PLL at the south-west corner with the clock mux just above
it, and the cells coloured by unit: the correction path in blue, the FFT and
capture in orange, the averager in green, the spur search in light green,
the estimator in teal, the loop filter in purple and the register file in
red.

**Status: release 1.4 signed off.**
Release 1.4 (tag `v1.4`) is release 1.3's design with two more testbench
checks, signed off in run `2026-12-25-release-1.4`: one uninterrupted
`make signoff` of commit `b4c32e8` in a fresh clone, eight threads for the
flow and twelve for the ECO's routing, followed by the release bars
(`signoff run signoff/tsc_eco.toml --release`, `SIGNOFF PASS tsc_eco: 30
passed`, record 19 of 19) on the same build. Every figure below for release
1.4 comes from that run, and every figure for release 1.3 (tag `v1.3`) from
`2026-12-24-release-1.3`. Release 1.2 is tagged `v1.2` and release 1.0
`v1.0`. Release 1.1, an ECO on release 1.0's database, never had a release
run or a tag; its cell table and patch run at commit `164480c` (`make eco`
there).

Changed against release 1.3:

| what | change |
|---|---|
| testbench | `test=gaps` loads a skew write at a block start in the middle of the averager's pass, after which the set must end without `SET_DONE` or an estimate, and compares the 1,024 `AVG_EVEN` and `AVG_ODD` words of its two-block set with the model's, with the reference on bin 100 |
| cases | `make cases` also writes those words (`tests/cases/exponent.cpx.hex`); every other case file is unchanged |
| coverage | 97.7% of lines and 95.9% of branches, from 97.5% and 95.4% |
| documents | the new checks, and the two faults that only they catch, in the verification document |

The RTL, the ECO and every flow script are those of release 1.3, and the
run's layout figures equal release 1.3's.

Release 1.3 is an ECO on release 1.2's routed database: `make signoff`
builds release 1.2's flow unchanged, then `eco/run_eco.sh` changes the
clock mux path in place and routes the changed nets again, and the patch in
`eco/` gives a copy of the RTL the same cells for equivalence and the
simulations. Its sign-off configuration is `signoff/tsc_eco.toml`, which
includes the locked limits and holds everything but the three changed cells
frozen against release 1.2. Against release 1.2, the `clk_a` port buffer is
a `BUFx2_ASAP7_75t_L` (was `BUFx4_ASAP7_75t_SL`) and the join a
`NOR2x1_ASAP7_75t_R` (was `NOR2x2_ASAP7_75t_SL`), with `gated_a` on the
NOR's pin B and the source on the OAI22's pin A2. No cell moved and 18 nets
were routed again.

The RTL was frozen at commit `ca551ed` with the outline of 217.944 x
136.080 um (run record `2026-12-21-rtl-freeze`). Since then the clock mux's
join and core scan mux changed for release 1.0, and the loop filter and AHB
slave for release 1.2 (commit `e6e300d`); the outline stayed. Release 1.3
changes the RTL only through the ECO's patch.

| target | required | release 1.3 | release 1.4 |
|---|---|---|---|
| core clock, mode A | 1.0 GHz at SS, 30 ps setup uncertainty | setup +27.8 ps at SS (extracted) | setup +27.8 ps at SS (extracted) |
| core clock, mode B | 750 MHz at SS, 40 ps | setup +351.1 ps at SS | setup +351.1 ps at SS |
| scan shift | 100 MHz | setup +338.4 ps at SS | setup +338.4 ps at SS |
| hold at SS and FF | 8 ps uncertainty | +8.0 ps in every mode (at FF) | +8.0 ps in every mode (at FF) |
| latency, sample in to corrected sample out | at most 13 cycles | 12 cycles in both modes (bench `test=workload`, `test=func_b`) | 12 cycles in both modes (bench `test=workload`, `test=func_b`) |
| throughput | 4 samples a clock | 4.000 (bench `test=workload`) | 4.000 (bench `test=workload`) |
| core tree skew, each rate mode | at most 80 ps | 25.8 ps in both modes at SS, 24.0 ps at FF | 25.8 ps in both modes at SS, 24.0 ps at FF |
| core tree insertion, each rate mode | at most 350 ps | 340.4 ps in mode A, 332.3 ps in mode B, at SS | 340.4 ps in mode A, 332.3 ps in mode B, at SS |
| rate switch: shortest core clock phase | at least 500 ps | RTL 500.0 ps; routed netlist with SDF: high phase 499.9 ps at SS and 500.0 ps at FF in mode A (open) | RTL 500.0 ps; routed netlist with SDF: high phase 499.9 ps at SS and 500.0 ps at FF in mode A (open) |
| rate switch: output back | within 64 cycles | at most 52 cycles on RTL, 51 on the routed netlist | at most 52 cycles on RTL, 51 on the routed netlist |
| SLVT share | at most 32% of cells | 2.1% (1,459 of 69,065 cells) | 2.1% (1,459 of 69,065 cells) |
| starting utilization | 53% | 52.7% of the core less the keep-out at the floorplan | 52.7% of the core less the keep-out at the floorplan |
| static IR drop | 3% per rail | VDD 1.43%, VSS 2.16%, from the bump points | VDD 1.43%, VSS 2.16%, from the bump points |
| size | about 50,000 placed cells, an estimate | 69,065 placed (65,745 at synthesis) with `TERMS` = 2 | 69,065 placed (65,745 at synthesis) with `TERMS` = 2. The background engine alone is about 41,000 cells and does not scale with `TERMS`. |
| scan | eight chains, flushed | 5,688 flops in chains of 791, 792 and 146, all flushed | 5,688 flops in chains of 791, 792 and 146, all flushed |
| DRC and LVS | clean | LVS passes; DRC no class beyond a stock block's; 0 router markers | LVS passes; DRC no class beyond a stock block's; 0 router markers |
| PLL keep-out | no instance in it, only M6 and M7 across it | kept in the layout and in the abstract (floorplan check) | kept in the layout and in the abstract (floorplan check) |

Where each mode of release 1.4 closed, by path class and interface, is in
`doc/closure.rst`.

## What is closed and what is open

Closed: the specification with the planned size by unit, the reference
model, the full RTL, the testbench (twelve runs, all passing on RTL and on
both netlists, 97.7% of lines and 95.9% of branches, mutants caught at 29 of 30 and 18 of 20, the
three left argued in the verification document, and two faults outside the
draw caught by checks of their own), the
converter's rate-switch sequence at the ports and its simulation in both
directions, the four-state reset simulation, the scan flush, the core tree
within both budgets in both rate modes, setup and hold in all three modes at
every corner, static IR drop, the crossings, equivalence, routing, DRC and
LVS, the hand-off views with an abstract that leaves the PLL keep-out free,
the integration notes and CI. For release 1.4 one uninterrupted
`make signoff` of the tagged commit, the flow and the ECO on its database,
at `SIGNOFF PASS` with every project script run inside it.

Open:

- No run cuts a reference bin with the largest shift, since no bin part
  reaches 16,384, so that arm of the averager is not covered.
- The core clock's high phase in mode A at the mux output misses 500 ps at
  SS: 499.9 ps in releases 1.3 and 1.4, 500.0 ps at FF (`signoff/pending`,
  `switch_netlist`). The rise and fall of the path from `clk_a` still
  differ by about 0.1 ps at SS, and the smallest step that a change of
  size, threshold or pin order on that path gave was 0.1 ps or more; the
  changes that timed closer added 11 to 12 ps of insertion, over the tree's
  budget (run record `2026-12-24-mux-balance-1.3`). Four attempts have been
  made: two sets of mux cells in the RTL, the ECO of release 1.0's
  database (499.8 ps at SS), and this ECO. The netlist simulation runs SS
  and FF only; timing at TT gives a low phase of 499.6 ps.
- The ECO's goal on rerouted nets (18) was set from the first full run of
  the final ECO: the router moves the clock trunk, the first tree nets, the
  AHB clock and six averager nets beside the changed ones.
- The AHB slave keeps one waiting core access across `hresetn`. If
  `hresetn` falls again before that access has started, a second access
  then waiting behind it is dropped (interface specification, section
  Resets).
- The testbench runs with `TERMS` = 2 only. The loop filter's hazard at a
  rate switch was seen with `TERMS` = 4, where the calculation is longer;
  with two terms a skew write cannot reach the loop filter before the
  calculation that `bank_load` starts has ended, so the bench covers the
  same hazard through the loop's own update instead.
- The abstract's M6 and M7 rule was exercised only on test databases with
  wires added over the keep-out. No wire of release 1.4 crosses it.
- A converter that does not follow the switch sequence is not detected
  (review finding R14): no port reports the switch.
- The antenna check finds nothing because the kit's technology file has no
  antenna rules; the SRAM timing and power figures rest on typical-only
  fakeram views and are estimates.
- Sign-off's drc check runs the deck on a sample of the die's windows (62
  of 308), as the command does by default. Release 1.0's trunk had twice
  the minimum width on M4 to M7, which the deck's W.3 rules bar; its
  sign-off reported no W.3 marker, and its GDS was not checked whole. The
  routing check holds the trunk's non-default-rule wires to the LEF's
  spacing, not to the rule's.
- Setup in mode A moves by several picoseconds with any change of inputs,
  through placement: +21.3 ps in release 1.0, +25.7 ps in the first run of
  the mended RTL, +28.1 ps in release 1.2 and +27.8 ps after the ECO of
  release 1.3. Hold at FF is +8.0 ps in every
  mode, on the averager's write data into its power SRAM.
- The testbench's two offset searches (`test=gaps` and `test=switch_ab
  +at=load`) are written out twice with small differences, and the ECO's
  routing script (`eco/mux_eco.tcl`) repeats the retry and marker checks of
  `flow/eco.tcl`.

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
and the project's floorplan check, and it checks that the ECO's patch
applies to the RTL and that the patched design file passes sign-off's
design check. A clean clone with an empty HOME passed
it in 8.6 minutes at commit `b4c32e8` (tag `v1.4`), beside the release
run's placement.

Other targets:

| target | does |
|---|---|
| `make model` | designs the filter, writes `rtl/tsc_coeff_pkg.sv`, runs the filter and loop checks |
| `make cases` | writes the bench's cases into `tests/cases/` from the model |
| `make place` | synthesis, floorplan, grid, scan, placement and placed timing |
| `make route` | clock tree, routing, timing ECO, final database and GDS of the flow (release 1.2's layout) |
| `make views` | release 1.2's hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode |
| `make eco` | the clock mux ECO of release 1.3 on the flow's routed database, in `build/eco`, with the synthesis of the patched RTL and the same hand-off views |
| `make signoff` | the flow and the ECO from a clean checkout, then `signoff run` with `signoff/tsc_eco.toml` and the project's own scripts on the ECO, the floorplan check with the written abstract |
| `make scan-flush` | the scan shift simulation through all eight chains of the final netlist |
| `make check-clock-tree` | skew and insertion of the core tree in both rate modes at SS and FF, on the flow's database or `CTS_DB=...` |
| `make check-floorplan` | utilization, SLVT share and the floorplan and scan rules |
| `make switch-sim` | the rate-switch simulation |
| `make switch-netlist` | the rate-switch simulation on the flow's final netlist with SDF delays at SS and FF |
| `make reset-sim` | the four-state reset simulation |
| `make closure-report` | the worst setup and hold of each path class in each mode at SS and FF, on the ECO |
| `make eco-scan-flush`, `eco-reset-sim`, `eco-switch-sim` | the same simulations on the ECO's netlist and patched RTL |
| `make picture` | the layout picture above, of the ECO |

Hand-off views of release 1.4, written by `make eco` (which `make signoff`
runs first) into `build/eco/views/` from the tagged commit:

| view | file | written by |
|---|---|---|
| layout | `6_final.gds` | ORFS `do-gds` from the ECO's DEF |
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
