Runs
====

One row a run that reached a stage. Timing is at the SS corner with 5% OCV
and the locked uncertainties; up to placement the clocks are ideal and hold is
not judged, and from the clock tree on hold is judged at SS and FF. Cells
count standard cells without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - TERMS
     - cells
     - WNS ps (func_a / func_b / shift)
     - TNS ps (func_a)
     - hold
     - overflow
     - DRC
     - area um2
   * - ``2026-12-21-first-synthesis``
     - before ``1bf3e8f``
     - synthesis
     - 3
     - 88,277
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 15,765 with SRAMs
   * - ``2026-12-21-terms``
     - ``222db0b``
     - synthesis
     - 2 and 3
     - 66,205 and 75,014
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - see record
   * - ``2026-12-21-terms``, shared tree
     - ``41654ee``
     - synthesis
     - 2
     - 73,089, then 65,397 with ``SYNTH_OPT_HIER``
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 13,100 with SRAMs
   * - ``2026-12-21-placement``
     - ``1bf3e8f`` to ``73d3271``, working tree
     - detailed placement and repair
     - 3
     - 73,444 placed
     - +2.0 / +325.3 / +742.6
     - 0
     - not judged
     - not routed
     - not routed
     - die 228.096 x 142.560
   * - ``2026-12-21-tree-trial``
     - working tree before ``1bf3e8f``
     - stock clock tree, scratch
     - 3
     - 88,277
     - tree: 473 ps insertion, 97 ps skew
     - not timed
     - not judged
     - not routed
     - not routed
     - not recorded
   * - ``2026-12-21-placement-2``
     - ``cd0a86d``
     - detailed placement and repair
     - 2
     - 65,397 synthesised, 63,411 placed
     - -4.8 / +318.5 / +775.3
     - -12.6
     - not judged
     - not routed
     - not routed
     - die 217.944 x 136.080
   * - ``2026-12-21-own-trunk``
     - ``b572dd7`` to ``3ba7f56``
     - clock tree and repair
     - 2
     - 65,810 synthesised
     - tree: 345.3 ps insertion, 26.6 ps skew (func_a, SS, estimated)
     - 0
     - +9.9 ps (SS and FF)
     - not routed
     - not routed
     - die 217.944 x 136.080
   * - ``2026-12-21-first-route``
     - ``ce40497`` and ``ca551ed`` (flow), RTL of ``1871862``
     - detailed route, ECO, GDS
     - 2
     - 65,810 synthesised, 65,787 placed
     - +13.5 / +336.8 / +366.0 (sign-off, extracted)
     - 0
     - -128.1 ps (func_b), -83.1 ps (shift), +0.2 ps (func_a)
     - 0 at global route
     - 0 router markers; 0 DRC beyond the stock classes
     - die 217.944 x 136.080
   * - ``2026-12-22-clean-signoff``
     - ``caaf6a2``, from a fresh clone
     - sign-off (SIGNOFF PASS)
     - 2
     - 65,810 synthesised, 69,528 placed
     - +10.0 / +333.3 / +339.4 (sign-off, extracted)
     - 0
     - +8.6 ps (func_a and func_b), +7.5 ps (shift), at FF
     - 0 at global route
     - 0 router markers; 0 DRC beyond the stock classes
     - die 217.944 x 136.080
   * - ``2026-12-22-second-signoff``
     - ``2fa57dc``, from a fresh clone, resumed once at detailed routing
     - sign-off (SIGNOFF FAIL: electrical and clocks, no port buffers on ``clk_a`` and ``clk_b``)
     - 2
     - 65,810 synthesised, 69,693 placed
     - +8.2 / +331.5 / +365.7 (sign-off, extracted)
     - 0
     - +7.1 ps (func_a and func_b), +3.0 ps (shift), at FF
     - 0 at global route
     - 0 router markers; 0 DRC beyond the stock classes
     - die 217.944 x 136.080
   * - ``2026-12-23-closing-signoff``
     - ``eb8cd21``, from a fresh clone, one uninterrupted ``make signoff``
     - sign-off (SIGNOFF PASS; the netlist switch simulation did not run, see the record)
     - 2
     - 65,810 synthesised, 69,542 placed
     - +0.2 / +323.5 / +345.6 (sign-off, extracted)
     - 0
     - +9.1 ps (func_a and func_b), +7.3 ps (shift), at FF
     - 0 at global route
     - 0 router markers; 0 DRC beyond the stock classes
     - die 217.944 x 136.080
   * - ``2026-12-23-release``
     - ``178aa5b`` (flow, constraints, RTL), scripts of ``e4812f3``, fresh clone, two make calls
     - sign-off (SIGNOFF PASS), release 1.0
     - 2
     - 65,811 synthesised, 69,154 placed
     - +21.3 / +344.6 / +326.6 (sign-off, extracted)
     - 0
     - +12.3 ps (func_a and func_b), +2.6 ps (shift), at FF
     - 0 at global route
     - 0 router markers; 0 DRC beyond the stock classes
     - die 217.944 x 136.080
   * - ``2026-12-23-uninterrupted-signoff``
     - ``1956cdf``, from a fresh clone, one uninterrupted ``make signoff``
     - sign-off (SIGNOFF PASS, every own script run; equal to the release run byte for byte)
     - 2
     - 65,811 synthesised, 69,154 placed
     - +21.3 / +344.6 / +326.6 (sign-off, extracted)
     - 0
     - +12.3 ps (func_a and func_b), +2.6 ps (shift), at FF
     - 0 at global route
     - 0 router markers; 0 DRC beyond the stock classes
     - die 217.944 x 136.080
   * - ``2026-12-23-mux-balance-eco``, first ECO
     - working tree on ``5a930a9``, from the final database of ``2026-12-23-uninterrupted-signoff``
     - ECO to GDS, sign-off of ``signoff/tsc_eco.toml`` (SIGNOFF FAIL: two goals of its own, see the record)
     - 2
     - 69,154 placed, two resized
     - +21.3 / +344.6 / +326.6 (sign-off, extracted)
     - 0
     - +12.3 ps (func_a and func_b), +2.6 ps (shift), at FF
     - not run (incremental)
     - 0 router markers; 0 DRC beyond the stock classes
     - die 217.944 x 136.080
   * - ``2026-12-23-mux-balance-eco``, final ECO
     - working tree on ``5a930a9``, as landed with the record
     - ECO to GDS, sign-off of ``signoff/tsc_eco.toml`` (SIGNOFF PASS, 29 checks; every own script passed but the listed phase miss)
     - 2
     - 69,154 placed, two resized
     - +21.3 / +344.6 / +326.6 (sign-off, extracted)
     - 0
     - +12.3 ps (func_a and func_b), +2.6 ps (shift), at FF
     - not run (incremental)
     - 0 router markers; 0 DRC beyond the stock classes
     - die 217.944 x 136.080
   * - ``2026-12-24-mended-rtl``
     - ``e6e300d`` to ``34c2073``, working tree
     - sign-off (SIGNOFF FAIL: clock slew in the AHB domain, M4.W.3 on the trunk)
     - 2
     - 65,745 synthesised, 69,101 placed
     - +25.7 / +349.0 / +335.8 (sign-off, extracted)
     - 0
     - +8.6 ps (func_a and func_b), +8.4 ps (shift), at FF
     - 0 at global route
     - 0 router markers; 2 DRC markers of M4.W.3
     - die 217.944 x 136.080
   * - ``2026-12-24-release-1.2``
     - ``919ffc2``, from a fresh clone, one uninterrupted ``make signoff``
     - sign-off (SIGNOFF PASS, every own script run; release 1.2)
     - 2
     - 65,745 synthesised, 69,065 placed
     - +28.1 / +351.4 / +338.9 (sign-off, extracted)
     - 0
     - +8.0 ps (func_a, func_b and shift), at FF
     - 0 at global route
     - 0 router markers; 0 DRC beyond the stock classes
     - die 217.944 x 136.080
   * - ``2026-12-24-mux-balance-1.3``, final ECO
     - working tree on ``cb795b4``, as landed in ``4e24604`` but for the goal on rerouted nets, from the final database of ``2026-12-24-release-1.2``
     - flow unchanged, ECO to GDS and views, ``make signoff`` (SIGNOFF FAIL: the goal on rerouted nets, 18 against 14; every own script passed but the listed phase miss)
     - 2
     - 69,065 placed, two resized
     - +27.8 / +351.1 / +338.4 (sign-off, extracted)
     - 0
     - +8.0 ps (func_a, func_b and shift), at FF
     - not run (incremental)
     - 0 router markers; 0 DRC beyond the stock classes
     - die 217.944 x 136.080
   * - ``2026-12-24-release-1.3``
     - ``4e24604``, from a fresh clone, one uninterrupted ``make signoff``
     - sign-off of the flow and the clock mux ECO (SIGNOFF PASS, every own script run but the listed phase miss; release 1.3)
     - 2
     - 65,745 synthesised, 69,065 placed, two resized by the ECO
     - +27.8 / +351.1 / +338.4 (sign-off, extracted)
     - 0
     - +8.0 ps (func_a, func_b and shift), at FF
     - 0 at global route
     - 0 router markers; 0 DRC beyond the stock classes
     - die 217.944 x 136.080
   * - ``2026-12-25-release-1.4``
     - ``b4c32e8``, from a fresh clone, one uninterrupted ``make signoff``
     - sign-off of release 1.3's design with the two new checks of ``test=gaps`` (SIGNOFF PASS, every own script run but the listed phase miss; release 1.4)
     - 2
     - 65,745 synthesised, 69,065 placed, two resized by the ECO
     - +27.8 / +351.1 / +338.4 (sign-off, extracted)
     - 0
     - +8.0 ps (func_a, func_b and shift), at FF
     - 0 at global route
     - 0 router markers; 0 DRC beyond the stock classes
     - die 217.944 x 136.080
