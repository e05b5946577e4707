Jena-TSC design review
======================

The plan was reviewed twice by reading, against the requirements, before the
RTL was written. Each finding below gives the failing case as it was shown,
its severity, what the design now does about it, and the test or run that
covers it. A cover marked open has no passing test yet, and the README lists
it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Skews of +0.01, -0.01, +0.01, -0.01 put the only image at 512 - b for a tone at bin 100.3. That bin carries the tone's phase negated, so its product with the conjugate of the tone turns from block to block and averages away, and the estimate reads zero.
     - high
     - At every mirrored image of the reference tone the averager accumulates the bin times the reference bin, not its conjugate. The rule is stated for any reference bin (see R17).
     - model check ``alternating_skew``; bench run ``test=calibration``
   * - R2
     - The plan's latency table launched at edge 12 and kept edge 13 spare, which makes 14 at the DDC, and had arithmetic rows for one filter although the half-band stage and the term subfilters form a cascade.
     - high
     - Latency is counted from the input capture edge to the DDC capture edge, with launch at edge 12 at the latest. The table in the specification gives the half-band stage and the term subfilters rows of their own.
     - bench figure ``latency_cycles`` in ``test=workload`` and ``test=func_b``; model constant ``LATENCY``
   * - R3
     - With no window, a tone at bin 100.5 leaks into bin 356 with a fixed phase, reads as an image 53 dB down, and the loop adds a real spur to cancel it.
     - high
     - The first FFT pass applies a Hann window formed from the real part of the twiddle it reads anyway.
     - model check ``zero_skew_fractions`` (bin fractions 0, 0.25 and 0.5)
   * - R4
     - With one block per estimate the load lands three blocks later, and the loop e(i+3) = e(i+2) - mu e(i) is unstable above mu = 0.62.
     - medium
     - An estimate uses only blocks captured wholly after the weights in force reached the output. Earlier blocks are marked stale and skipped. The gain range comes from the model's step response.
     - model check ``step_largest_gain``
   * - R5
     - A tone at bin 100.5 fills all eight list entries with its own leakage, so a second tone 25 dB down is never listed.
     - medium
     - Only a local peak, above both neighbours, is inserted into the list.
     - model check ``two_tone_list``
   * - R6
     - With an LVT mux path (about 122 ps), a 50 ps trunk and a stock tree of 260 to 300 ps, insertion is 410 to 470 ps against 350 ps.
     - high
     - Every cell from the pin to the tree root is SLVT, the trunk to the core centre is our own on upper layers, and the tree gets about 210 ps. The floorplan is not frozen before a tree trial measures it.
     - ``make check-clock-tree`` on the routed design with extracted parasitics (run ``2026-12-21-first-route``): 332.4 ps insertion and 24.6 ps skew in mode A, 329.5 and 24.6 ps in mode B, at SS; a stock tree had missed (473 ps, 97 ps). Run ``2026-12-22-clean-signoff``: see its record
   * - R7
     - The locked cell ceiling of 100,000 lets 150,000 synthesised cells pass, and there is no bound on clock latency or skew.
     - medium
     - Not changed. The ceiling allows for synthesis settings. The planned size is held by ``TERMS`` and the count at every synthesis, and our own script bounds skew and insertion over every sink in each rate mode.
     - cell count in the run records; skew and insertion script
   * - R8
     - The LVT mux path's rise and fall delays leave a 487 ps low phase in every cycle of a 50% clock, switch or not.
     - medium
     - The switch is judged at the mux output with the kit cells' functional models. The distortion that the cells add in every cycle is kept small by balanced kit cells and reported from timing at every corner.
     - rate-switch simulation (passes); the mux joins the sources in a NOR and takes an OAI22 as scan mux, whose rise and fall nearly cancel, where the OR and AO22 of the closing run left the fall 10 ps slower at SS; the clock mux ECO of release 1.3 balances the ``clk_a`` path with a ``BUFx2_ASAP7_75t_L`` port buffer, a ``NOR2x1_ASAP7_75t_R`` join and swapped pins (run record Clock mux balance on release 1.2), and the netlist switch simulation gives a high phase of 499.9 ps at SS and 500.0 ps at FF, the miss listed in ``signoff/pending``
   * - R9
     - A grid fed along every M9 strap drops under 1% and shows little, while the SRAM row draws about 6 W/mm2.
     - medium
     - The drop analysis is fed only at the chip's bump points, one a rail every 50 um on the M9 mesh, and the mesh is densest over the SRAM row.
     - ``signoff`` check ir with those sources: VDD 3.44% and VSS 5.81% in run ``2026-12-21-first-route``; after M7 to M9 were filled as far as the deck allows, VDD 1.43% and VSS 2.15% against 3% in run ``2026-12-22-clean-signoff`` (passes)
   * - R10
     - The plan's 53% over the core less the keep-out reads 48.5% as the sign-off utilisation, which divides by the whole core.
     - low
     - The target is cell and macro area after scan replacement over the core less the keep-out, measured by our own floorplan script, which prints both figures.
     - floorplan check in CI
   * - R11
     - A switch during block 3's FFT flagged nothing, old-rate data finished the set, and the new mode's first list used a reference bin from the old rate.
     - high
     - A switch aborts the whole background chain, flags every block in flight and any pending load, tags estimates with their mode, and takes the reference from a list made in the new mode.
     - bench runs ``test=switch_ab`` and ``test=switch_ba``, one for each stage of the chain; rate-switch simulation
   * - R12
     - In mode B under load, ``hresetn`` alone returned the rate bit to A, switched the core to ``clk_a`` and let corrupt samples out.
     - high
     - The rate select and every core setting live in core-domain registers reset only by ``core_rst_n``.
     - bench run ``test=ahb_reset``
   * - R13
     - An asynchronous core reset in mode B cleared B's enable and set A's at once, leaving a 33 ps low phase.
     - medium
     - The core reset, synchronised into each source domain, only selects ``clk_a``, and the interlock closes ``clk_b`` before ``clk_a`` opens. The interlock's flip-flops have no asynchronous reset.
     - rate-switch simulation with the core reset at swept phases in mode B

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R14
     - After a switch the converter may still launch groups on the old clock while the core samples them on the new one, and nothing at the ports tells the converter or the DDC that the clock has changed.
     - high
     - The interface specification (Rate switch) defines the sequence at the ports. The converter drops ``adc_valid`` on the old clock and moves with it low, software writes ``RATE_B`` and waits for ``SWITCH_DONE``, and only then does the converter raise ``adc_valid`` on the new clock. An invalid group enters as zeros and nothing else reads the sample port, so no group launched on the other clock is taken. No port reports the switch, because the port list is fixed by the plan. The finding stays open only for what the block cannot detect, a converter that does not follow the sequence.
     - rate-switch simulation, which checks in both directions that no group launched on the other clock is taken with ``adc_valid`` high, and fails with the converter moved before ``RATE_B`` and ``adc_valid`` kept high; open: a converter that does not follow is not detected
   * - R15
     - A reference tone at bin 128 is its own mirrored image, so its square adds coherently and drives the skew to the clamp. Bin 384 behaves the same.
     - high
     - A reference candidate within two bins of a multiple of 128 is not eligible, for automatic and manual selection. The next strongest eligible tone is used, or the skew is held.
     - model check ``tone_at_bin_128``
   * - R16
     - An AHB reset during a core write clears the held address and data before the core takes them, so the core writes cleared data to a cleared address.
     - high
     - The crossing's request and its held address and data are not reset by ``hresetn``. They are cleared by the core reset, synchronised to the AHB clock, and the response of a request in flight is dropped.
     - bench run ``test=ahb_reset``
   * - R17
     - For a reference tone above bin 256 the plan's mirrored bins (256 - b, 512 - b) are the wrong ones, so an alternating skew pattern reads as zero.
     - high
     - For each m of 1, 2 and 3 the image lies at c = (b + 256m) mod 1024. It is direct at c when c is below 512, and mirrored at 1024 - c otherwise.
     - model check ``reference_above_256`` (with four terms: with two, the band ends at bin 112 and such a reference is refused, model check ``reference_above_band``)
   * - R18
     - When the reference tone disappears, the loop integrates noise at the old reference bin and moves the weights by about 0.025 in one update.
     - medium
     - An estimate is used only if the reference bin is a local peak of the averaged power and exceeds the set's mean by 2^MARGIN. Otherwise the skew is held, ``REF_LOST`` is raised and a new reference is chosen.
     - model check ``reference_lost``
   * - R19
     - The behaviour across a gap in ``adc_valid`` was undefined: either the latency grows past 13 or groups are filtered with invalid neighbours and still marked valid. Capture had the same conflict.
     - medium
     - A gap is elapsed sample time. The window advances every clock, an invalid group enters as zeros, and an output is valid only when its whole filter span was valid. A capture block that meets a gap is restarted.
     - bench run ``test=gaps``, which also checks that no capture block completes across the gaps
