Jena-TSC verification
=====================

The top level ``tsc`` is verified by the self-checking sign-off testbench and
by three simulations of our own, which check what the sign-off bench may not
look at: the core clock at the output of the glitch-free mux during rate
switches and core resets, the unknown states after power-up in a
four-state simulator, and the scan chains of the final netlist. The first two
scripts build the design from ``design.json``
when it exists, else from ``rtl/`` with ``tsc_pkg`` and ``tsc_coeff_pkg``
first, add the cell and SRAM models in ``tb/models/``, print one PASS or FAIL
line with their figures, and exit with a non-zero code on any failure, a
missing tool, a compile error or a time-out.

Sign-off testbench
------------------

The testbench in ``tb/`` is written from the interface specification and the
unit sections of the specification, and is run by the sign-off command on
the RTL, on the netlists and under mutants. It sees the block only at its
ports, compares every valid output group with the reference model's expected
output from ``tests/cases/``, and has twelve runs, all of them in
``design.json``:

=============================  ==================================================================
run                            checks
=============================  ==================================================================
``test=workload``              mode A at 1.0 GHz, every group valid, bank A weights, bit-exact output; prints the throughput and latency figures
``test=func_b``                mode B at 750 MHz after a rate switch made in the order of the interface specification, bit-exact output
``test=gaps``                  gaps of one to five groups and a 40-group pause: the valid and zero rule, and no capture block completing across gaps; then a set of two raw blocks with FFT exponents 7 and 8 and the reference on bin 100, whose 512 ``AVG_POW`` words and 1,024 ``AVG_EVEN`` and ``AVG_ODD`` words must equal the model's
``test=gaps``                  then single raw blocks of a tone with the loop running, and a ``SKEW_A0`` write moved a cycle at a time against the loop's update until both land in the same cycle; the write is then made once as the update's weight calculation ends and once where the update meets the end of the write's; every update must load at the next block start with both changes in the bank and ``WEIGHT`` as the model's weight function gives it, and a write with ``LOOP_EN`` clear must still load afterwards
``test=gaps``                  then raw blocks of the tone on hold, the second with a skew write loaded at a block start in the middle of the averager's pass over its bins: that set must end with no ``SET_DONE`` and no estimate, an averager read at the load must wait for the pass, and a clean block afterwards must raise ``SET_DONE`` as many cycles after its last group as the first did
``test=registers``             the register map, ERROR cases, back-to-back transfers, ``irq`` and the collisions of the interface specification
``test=registers``             skew writes of the mode in use with ``LOOP_EN`` set and no block start, then ``LOOP_EN`` cleared: the writes must load at once, with ``LOAD_DONE`` and ``STATUS`` bit 3
``test=core_reset``            core reset in mid-traffic and in mode B, the first access and first sample after it, the twiddle table kept
``test=ahb_reset``             ``hresetn`` alone in mode B with writes and a read in flight, and a read in the first cycle after it
``test=ahb_reset``             in both modes, ``GAIN`` written or read and at once a write of ``REF_BIN``, ``MARGIN`` or ``BLOCKS`` whose data phase waits behind it, with ``hresetn`` low at one edge 0 to 3 cycles into that data phase, and a ``REF_BIN`` write waiting behind a ``GAIN`` write that an earlier ``hresetn`` left in flight, with ``hresetn`` low again; every write must complete in the core
``test=calibration``           alternating skews with a tone between bins, the guard band, a two-tone list, the reference choice with images present, a set of 20 blocks
``test=switch_ab``, five runs  a switch from A to B or B to A placed during capture, FFT, averager, estimator and a pending load; ``INTERRUPTED`` must be set, except in the capture run, where the drop of ``adc_valid`` has restarted the block before ``RATE_B`` is written and nothing else is busy
``test=switch_ab +at=load``    then single raw tone blocks in mode A, with ``RATE_B`` written a cycle later each time until the loop's update first stands through the abort, and then one cycle later, where the update's weight calculation ends as ``bank_load`` comes; every switch must load the weights of the new mode's bank
``test=switch_ab +at=load``    then an update of ``SKEW_A`` waiting for a block start, and ``LOOP_EN`` cleared: the stepped bank must load at once, with ``LOAD_DONE`` and ``STATUS`` bit 3
=============================  ==================================================================

The set of two blocks in ``test=gaps`` uses the case ``exponent`` that
``make cases`` writes: two runs of 256 valid groups, each after one invalid
group, so that raw capture takes each run as a whole block. The second tone
is 6 dB louder and needs one more halved FFT pass, so the second block raises
the set's scale and the words of the first are halved twice on the way.
The reference bin 100 has parts of about -400 and -13,050 in both blocks, so
it is cut to nine bits with a shift of 6. No run has a bin part beyond
16,383, so the shift of 7 is never taken, and coverage lists that arm.

The stale-pass check in ``test=gaps`` measures D from a first block (10,858
cycles in the last run). The pass over the bins takes about 521 cycles and
ends a few cycles before ``SET_DONE``, so the block start that loads the
write is made about D - 260 cycles after the second block's last group, and
the load lands with about 250 cycles to spare on either side. A core access
waits at most nine AHB clocks, and the averager read at the load waited 92,
because the pass still ran.

Rate switches
~~~~~~~~~~~~~

Every rate switch in the runs follows the sequence of the interface
specification, section Rate switch, in both directions. The converter model
drops ``adc_valid`` on the old clock, and the DDC model goes on checking the
output while the gap drains from it. Software then enables ``SWITCH_DONE``
alone on ``irq`` and clears it, the converter moves to the new clock, and
``RATE_B`` is written, after the move or before it. Software waits for
``SWITCH_DONE`` through ``irq``, by reading ``IRQ_STATUS`` or by reading
``RATE``, and only then does the converter raise ``adc_valid`` on the new
clock. The runs use all three ways of waiting and both orders of move and
write. The ``RATE`` write lands about 80 cycles after the drop, so the
estimator run starts its switch 500 cycles after it clears ``SET_DONE``,
which puts the write inside the estimate.

Since ``adc_valid`` is low from the first step, ``dout_valid`` is already low
when ``RATE_B`` is written, and the switch itself is timed through ``irq``.
The testbench keeps the times of the rising edges of ``clk_a``, ``clk_b`` and
``hclk``. It leaves the bus idle for four AHB clocks before the ``RATE``
write, so that the crossing is idle. The write's request then rises at the
AHB edge after its address phase, passes the core's two-flop synchroniser,
and the write lands in the register file at the fourth old-clock edge after
that AHB edge (W). By the mux description and the switch table of the
clocking specification, W+3 is the last edge of the old source, N0 is the
third new-clock edge after W+3, and ``SWITCH_DONE`` is set at N11. The
register file registers ``irq`` at the next edge and the AHB side passes it
through two flip-flops, so the AHB edge at which ``irq`` rises places
``SWITCH_DONE`` within one AHB period, which holds one or two ``clk_b``
edges or two or three ``clk_a`` edges. N11 must lie in that range. An edge at
the same instant as the edge that samples it may count either way and widens
the range by one.

Once the converter raises ``adc_valid``, ``dout_valid`` must rise exactly
``LATENCY`` + 3 cycles after the first valid group, counted as ``LATENCY``
is, from the cycle that drives the group to the cycle that samples its
result. The testbench also checks its own share of the 64-cycle bound: its
first valid group must be taken within 38 edges of N11, and ``dout_valid``
must be launched high by N64.

The twelve runs time 16 switches. Thirteen go to mode B (one each in
``test=func_b``, ``test=registers``, ``test=ahb_reset``, the three
``switch_ab`` runs and the two ``switch_ba`` runs, and five in
``test=core_reset``) and three go to mode A (one in ``test=core_reset`` and
one in each ``switch_ba`` run). In all 16 the range from ``irq`` held N11,
and no edge met another at the same instant. The first valid group was taken
at N17 to N45, 6 to 34 edges after N11, and ``dout_valid`` was launched high
at N31 to N59, ``LATENCY`` + 3 cycles after the first group in every switch.
Nine switches follow the same sequence but are not timed: the second switch
that a ``RATE_B`` written during a switch starts in ``test=registers``, the
switch cut short by a core reset in ``test=core_reset``, and the seven
switches of ``test=switch_ab +at=load`` whose ``RATE_B`` write is moved
against the loop's update.

The timing rests on the path of the crossing, which the specification gives
only as a two-flop synchroniser, so a change to the crossing will fail every
timed switch. We checked the derivation in scratch builds that are not among
the twelve runs. With the core clock probed, the predicted N0 was exact in
ten switches of ``test=func_b``, ``test=registers``, ``test=core_reset`` and
``test=switch_ba +at=fft``, and the switch control's ``switch_done`` was high
after N10 in each. At the abort (W+1) no unit was busy in the capture run,
and the estimator, the averager and the loop with its pending load were busy
in the runs named after them.
With random start offsets of ``clk_b`` and ``hclk``, 360 runs (30 of each of
the twelve) timed 480 switches and all passed, one of them with two edges at
the same instant. Each new check was also seen to
fail once: the range under the two mutants below, the 38- and 64-edge bounds
with a converter that waits 40 more cycles before it raises ``adc_valid``,
the ``LATENCY`` + 3 check with ``LATENCY`` taken one too high, the capture
run's ``INTERRUPTED`` check with ``RATE_B`` written one cycle after the drop,
and the check that ``irq`` is low before the write with ``SWITCH_DONE`` left
set from the switch before.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The figures below come from
``signoff run signoff/tsc.toml --only lock,design,bench,coverage,mutants -j 6``
(``make bench``), run on the working tree of the commit that added the checks
of the stale pass and of the tone-referenced words. It ended with PASS for
every check it ran. The earlier figures come from the same command on commit
``81910f1``, whose testbench release 1.3 signed off.

========================  ======================  ========================
figure                    commit ``81910f1``      now
========================  ======================  ========================
mutants, full draw        29 of 30                29 of 30
mutants, control logic    18 of 20                18 of 20
lines                     97.5% (1,652 of 1,694)  97.7% (1,655 of 1,694)
branches                  95.4% (690 of 723)      95.9% (693 of 723)
========================  ======================  ========================

The draw and every verdict are the same as in the earlier run. Three
mutants are caught only by checks written for them:

=========================  ===================================================  ==========================================
mutant                     effect                                               caught by
=========================  ===================================================  ==========================================
``request_b`` interlock    ``~open_a`` stuck at 1: ``clk_b`` opens without      switch timing, ``SWITCH_DONE`` placed 7 to
                           waiting for ``clk_a`` to close                       10 edges after N0, in 11 of the 13
                                                                                switches to mode B
clear of ``settle_count``  the decode of ``WAIT_SOURCE`` lost in the logic of   switch timing, ``SWITCH_DONE`` placed 4 to
                           ``settle_count``: the count runs while the mux       7 edges after N0, in all 16 switches
                           waits, and the settling ends five edges early
FFT exponent bit 0         stuck at 1 while the loop runs: an even exponent     ``test=gaps``: no ``SET_DONE`` within
                           reads one higher, so the second block looks two      30,000 cycles, and 43 ``AVG_POW`` words
                           above the first and starts a new set                 differ from the model
=========================  ===================================================  ==========================================

The sign-off run names the first run that fails, ``test=ahb_reset`` for both
switch mutants (mutants 11 and 12 in its ``mutants.csv``). The counts in the
table come from all twelve runs with each mutant on, in a scratch build of
the same mutated design. The first two had been taken for changes that no
port could show. Both move ``SWITCH_DONE`` by a few edges, and nothing else
at the ports moves with it, because output resumes only when software and
the converter let it. The interlock mutant moves N0 only in switches to mode
B, and in two of them by too little to cross an AHB edge. The third needs
blocks of different exponents in one set, and every block of the tone cases
has exponent 7 or 9.

The three that survive change nothing at the ports under the stated clocks
and resets:

* ``!list_valid[i]`` stuck at 0 in the compare of the spur search. An empty
  entry always holds power zero, because the reset and ``set_done`` clear
  valid bit and power together, an insert sets both, and a shift moves both.
  A candidate must exceed its lower neighbour, so its power is at least 1
  and beats an empty entry on power alone. The valid term is redundant.
* The reset of ``span_valid`` in the window lost. The first core edge in
  reset clears the input registers and the window's valid bits, so from the
  second edge on ``span_valid`` takes zeros, and after seven edges its six
  stages hold what the reset would have left, while the output registers
  are held in reset. The clocking specification asks for ``core_rst_n`` low
  for 8 cycles of the slower running clock, which gives every core
  flip-flop at least eight edges in reset, in either mode and in a switch.
  Only a shorter pulse, after which the specification lets part of the core
  miss the reset, could show the mutant.
* ``estimate_mode`` copied from ``set_mode`` in every cycle but the
  ``FINISH`` one, instead of only in it. ``set_mode`` changes only when the
  averager starts a new set, which it does only while the estimator is idle,
  so in the ``FINISH`` cycle it still equals its value in the ``STORE``
  cycle before, which the mutant has copied. The tag is read only by the
  loop filter, with ``estimate_valid`` in the cycle after ``FINISH``, so both
  give the same tag whenever it is read. We also tried the case directly, in
  scratch builds of the earlier testbench that are not among the twelve
  runs: in the estimator-stage switch in both directions, the ``RATE_B``
  write was moved one cycle at a time over 37 cycles, so that the abort came
  before and after the ``FINISH`` cycle, and from B to A also in it. All 148
  runs gave the same result with and without the mutant. Those in which the
  abort came after the estimate failed the run's own check that no estimate
  crosses the switch, alike in both.

One earlier survivor, ``next_ref_found`` inverted in the estimator, was
reachable: it turns an automatic reference into ``REF_LOST`` when the next set
starts an odd number of cycles after the estimator's pick. The calibration
run now takes its second and third updates with the automatic reference and
checks ``REF_LOST`` after each, which catches it. The catch rests on those
cycle counts, so a later timing change of the loop could hide it again.

Two faults outside the draw are caught only by the checks written for them.
Each was run in a scratch copy of the repository with the one-line change,
with ``signoff run signoff/tsc.toml --only design,bench``. Each failed
``test=gaps`` alone, and each passed all twelve runs of the testbench
without these checks.

==============================  ===============================================  ==========================================
fault                           effect                                           caught by
==============================  ===============================================  ==========================================
clear of ``pass_stale``         the flag is held clear during the pass, so a     ``test=gaps``, stale pass: ``SET_DONE``
inverted                        load during the pass leaves the set standing     set and one estimate made
first test of the reference's   the reference is cut to nine bits with the       ``test=gaps``: 538 of the 1,024
shift inverted                  wrong shift; the skew estimate, a ratio, moves   ``AVG_EVEN`` and ``AVG_ODD`` words differ
(``ref_spread[14]``)            only slightly (the loop's step from 1,313 to     from the model
                                1,308 in the collision runs)
==============================  ===============================================  ==========================================

Rate-switch simulation
----------------------

The three testbenches in ``tests/switch/`` (rate switch, rate switch on the
netlist, four-state reset) take the register map, the clocks, the ``tsc``
instance and the AHB-Lite host from ``tsc_switch_common.svh``, and the two
switch testbenches take the tone converter from ``tsc_switch_converter.svh``.

``scripts/run_switch_sim`` builds ``tests/switch/tsc_switch_tb.sv`` with the
whole design in Verilator (``--binary --timing``, timescale 1 ns / 1 fs) and
runs it twelve times. The clocks are ``clk_a`` at 1000 ps, ``clk_b`` at
1333.3 ps and ``hclk`` at 2.5 ns. ``clk_b`` starts 0, 113, 229, 337, 451,
563, 677, 787, 901, 1013, 1129 or 1241 ps after ``clk_a``, and since 1333.3
ps is not exactly four thirds of 1000 ps, the phase between the two also
drifts by about 0.03 ps a ``clk_b`` cycle within each run.

The testbench acts like the converter and like software. A tone at bin 100
of 1024, 1600 LSB in amplitude, is driven as a valid group every cycle on the
clock of the current mode, 200 ps after its rising edge. After boot the
twiddle table is written, the skew banks hold (4000, -3000, 2000, -1000) in
mode A and (-2500, 3500, -1500, 500) in mode B, ``BLOCKS`` is 1, and the loop
runs with ``REF_MANUAL`` on bin 100. A switch follows the sequence of the
interface specification, section Rate switch. The converter drops
``adc_valid`` on the core's clock and moves to the new clock, where it drives
the tone with ``adc_valid`` low for 16 cycles before ``RATE_B`` is written.
Software then reads ``IRQ_STATUS`` back to back until ``SWITCH_DONE`` is set,
and the converter raises ``adc_valid`` at its next edge.

Each run makes these switches:

==================  ========================================================================
switch              placed
==================  ========================================================================
capture             while the first block of a set is captured and the FFT is idle
fft                 while the FFT runs its passes
averager            while the averager streams its pass over the bins
search              while the spur search builds the list
estimator           while the skew estimator works on a finished list
load                while new weights wait for the next block boundary
idle                with ``LOOP_EN`` clear, where ``INTERRUPTED`` must stay clear
before-reset        with ``LOOP_EN`` clear, into mode B before each core reset below
==================  ========================================================================

The six stage cases are made in both directions in the runs at 0, 451 and
901 ps, and the idle case in both directions in every run. Every run then
asserts ``core_rst_n`` in mode B twelve times, at twelfths of a ``clk_b``
period after its rising edge, for 10.67 ns (eight ``clk_b`` cycles, the
specification's shortest reset), and after the first of them reads the
whole twiddle table back.

The testbench probes the design by hierarchy and checks:

* every high and low phase of ``u_clock_mux/core_clk``, the net after the
  join and the scan mux, against 500 ps with ``$realtime``, over the whole run,
  and that ``gated_a`` and ``gated_b`` are never high together,
* at every rising edge at the mux output outside reset, that the group on
  the port was launched by the source that made the edge whenever
  ``adc_valid`` is high (the converter model tags every group with its
  clock), and at every falling edge that an invalid group enters the window
  as zeros,
* that the output is low at most two edges after ``RATE_B`` lands, that
  ``dout_data`` is zero while ``dout_valid`` is low, and that ``dout_valid`` rises within
  64 cycles, counted from the first rising edge of the new source at the mux
  output to the edge at which the DDC first samples it high, then stays high,
* that every valid output group is within 512 LSB of 16 times the group
  that the input registers took ``LATENCY`` edges before, which catches a
  lost or repeated group across the switch,
* that the unit of the case was busy when ``chain_abort`` came, that
  ``SWITCH_DONE`` is set and ``INTERRUPTED`` is set exactly when a unit was
  busy, that ``irq`` rises and that ``RATE`` reads the new rate. In the
  capture case the drop of ``adc_valid`` has already restarted the block, so
  capture must be idle at the abort and ``INTERRUPTED`` stays clear,
* that no unit holds a block or a pending load once the new source runs,
  that the weights loaded after the switch are those computed from the new
  mode's bank by the formula of the loop filter, and that neither bank nor
  the weights change again until the first set captured in the new mode ends
  (``set_done``, tagged with the new mode),
* after each core reset, that the mux is back on ``clk_a``, ``RATE`` reads
  zero, and the twiddle table has kept its content.

The cell models are the function-only models in ``tb/models/``. Those of
ICGx1 and AO22x2 were compared with the kit's RVT Verilog models over 20,000
random input steps in Icarus, without a mismatch, as were those of NOR2x2,
OAI22x1 and INVx2 when the mux took them (a NOR model made an AND on purpose
gave 10,093 mismatches in the same run). The ECO's patch adds the model
of NOR2x1_ASAP7_75t_R, which matched the kit's NOR2x1 RVT model over 20,000
random steps in Icarus, while the same model made an AND gave 9,951
mismatches.

Running it
~~~~~~~~~~

.. code-block:: sh

   scripts/run_switch_sim                     # the check
   scripts/run_switch_sim --glitch            # must fail
   scripts/run_switch_sim --min-phase-ps 700  # must fail
   scripts/run_switch_sim --old-order         # must fail

Logs go to ``build/switch/``, or to the folder that ``SWITCH_BUILD`` names.
The Verilator build is skipped when the binary is newer than every source.
``--glitch`` forces the core clock high for 150 ps while it is stopped in
the first switch of every run, and ``--min-phase-ps`` raises the phase
limit. ``--old-order`` makes every switch in the order the interface
specification gave before: the converter moves with ``adc_valid`` high and
``RATE_B`` is written afterwards.

Last results
~~~~~~~~~~~~

Run on the working tree of commit ``4320e4b`` with the switch sequence in
the testbench. The result line was::

   SWITCH SIM PASS: 204 switches and 144 core resets in mode B at 12 clock
   offsets; shortest phase A>B 500.0 ps, B>A 500.0 ps, across resets 500.0 ps,
   whole run 500.0 ps (limit 500.0 ps); resume at most 52 cycles (limit 64);
   0 groups from the other clock taken with adc_valid high

==============  =========  ====  ===========  =========  ===========  ====  ===========  ======
case            direction  runs  INTERRUPTED  stop ns    shortest ps  done  first group  resume
==============  =========  ====  ===========  =========  ===========  ====  ===========  ======
capture         A to B     3     0            3.00-3.90  500.0        11    20-36        35-51
capture         B to A     3     0            2.00-2.89  500.0        11    21-25        36-40
fft             A to B     3     3            3.10-3.99  500.0        11    36           51
fft             B to A     3     3            2.69-2.91  500.0        11    21-24        36-39
averager        A to B     3     3            2.94-3.49  500.0        11    20-36        35-51
averager        B to A     3     3            2.41-2.65  500.0        11    21-24        36-39
search          A to B     3     3            3.07-3.86  500.0        11    36           51
search          B to A     3     3            2.06-2.85  500.0        11    21-24        36-39
estimator       A to B     3     3            3.41-3.98  500.0        11    36           51
estimator       B to A     3     3            2.08-2.31  500.0        11    24-25        39-40
load            A to B     3     3            3.39-3.96  500.0        11    36           51
load            B to A     3     3            2.11-2.67  500.0        11    24           39
idle            A to B     12    0            2.67-3.99  500.0        11    20-36        35-51
idle            B to A     12    0            2.00-2.90  500.0        11    21-25        36-40
before-reset    A to B     144   0            2.70-4.00  500.0        11    20-37        35-52
==============  =========  ====  ===========  =========  ===========  ====  ===========  ======

The stop is the time from the last rising edge of the old source to the
first of the new one at the mux output, and the shortest phase is taken from
just before the converter drops ``adc_valid`` to the end of the case's
checks. Done, first group and resume count core edges from the first edge
of the new source to the edge that sets ``SWITCH_DONE``, to the edge that
takes the first valid group, and to the edge at which the DDC first samples
``dout_valid`` high. The shortest phase is always a whole half period of
``clk_a``, so the switch itself never shortened a phase, and the 144 core
resets in mode B left no phase below 500 ps either. ``SWITCH_DONE`` came 11
edges after the new source opened in every switch. Software's polling then
took 9 to 26 edges to let the converter raise ``adc_valid``, depending on
where the read in flight stood, and output followed ``LATENCY`` (12) plus
three edges later, 52 cycles at worst. No group launched on the other clock
was taken with ``adc_valid`` high, and every one of about 7,500 invalid
groups a run entered the window as zeros. In the three stage runs, the hold
of bank and weights ended at a finished set in 18 of the 36 switches and at
the next switch in the rest, and no change was seen.

All three failure runs exited with code 1. ``--glitch`` reported a 300 ps
low phase followed by a 150 ps high phase at the mux output in every run,
``--min-phase-ps 700`` reported the 500 ps phases of ``clk_a`` from the
start of every run, and ``--old-order`` reported 2,532 groups launched on the
other clock and taken with ``adc_valid`` high, 10 to 14 in every switch
between the converter's move and the mux's.

The script took 39 s from an empty build folder, two threads, of which the
twelve runs took about 4 s.

On the netlist with cell delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/run_switch_netlist`` makes the same switches on a placed or
routed netlist in Icarus (``iverilog -g2012 -gspecify -ginterconnect``).
``scripts/switch_sdf.tcl`` writes the netlist and the SDF of each corner
from the database, in an OpenROAD session a corner, with the ``func_a``
constraints read through ``flow/corners.tcl`` and the parasitics of the
database's own SPEF, an extraction of a routed database, or placement
estimates. The case analysis of ``func_a`` leaves the delays of the closed
``clk_b`` side as they are: an SDF written in ``func_b`` from the clock-tree
database gave the same figures on both sides of the mux. The cell models are the kit's RVT Verilog models, read at run
time and copied for the LVT and SLVT names with a time precision of 1 fs, and
the kit's fakeram models. Icarus takes no conditional path beside an
``ifnone`` on an edge, no min::max pair and no SDF ``TIMESCALE``, so each
model keeps one path per input and output, and the SDF keeps the
unconditional ``IOPATH`` and wire delays, in ns, at their late value (which
carries the constraints' 5% derate).

Icarus had not finished annotating the whole SDF of a placed netlist
(``3_scan.odb``) after more than two hours, so only the clock mux and its
control get delays: every cell under ``u_clock_mux``, ``u_reset_sync_a``,
``u_reset_sync_b`` and ``u_switch_ctrl``, and the buffers and inverters that
drive them (the clock port buffers and hold buffers among them), 174 cells
and 343 wires on the clock-tree database. The rest
of the netlist, the clock trees included, runs without delay, and its
flip-flops switch 20 ps after the clock so that zero-delay tree buffers
cannot race them. A first try that also gave delays to the tree buffers on
the way to the switch control skewed those leaves against the rest and
corrupted bit 14 of the output in every cycle.

``tests/switch/tsc_switch_netlist_tb.sv`` sees the netlist at its ports and
at the pins of the mux cells. The loop is off and every skew is zero, the
converter drives the tone half a period after its edge, and four switches
(A to B, B to A, twice) follow the sequence of the interface
specification, at ``clk_b`` offsets of 0, 451 and 901 ps. It checks that
every valid output is exactly 16 times the group taken ``LATENCY`` edges
before, that no group from the other clock is taken with ``adc_valid``
high, that ``gated_a`` and ``gated_b`` are never high together and that
output resumes within 64 cycles. It measures every high and low phase at
``u_clock_mux/u_scan_mux_core`` pin ``Y``, and the script reports each
phase under 500 ps as a miss with its figure. A run whose only fault is such
a miss exits with code 3, and any other fault with code 1. Given
``--pending signoff/pending``, as ``make signoff`` gives it, the script
takes a phase miss as the listed one, with code 3, only if the list's
``switch_netlist`` row gives the shortest phase reached as ``N ps at SS
(N ps at FF)`` and no corner's shortest phase, at the 0.1 ps that the
figures are given in, lies below the row's figure for that corner. A miss
below the listed figure, a miss with no row, or a row without the two
figures exits with code 1, so a layout that falls below the best figure
reached fails sign-off.

.. code-block:: sh

   scripts/run_switch_netlist                            # build/flow/6_final.odb and its SPEF
   scripts/run_switch_netlist --db build/flow/4_cts.odb  # placement estimates

Logs go to ``build/switch_netlist/``, or to the folder that ``SWITCH_BUILD``
names, with a folder for each corner.

On the routed databases below, each with its extracted parasitics, the
script ended with ``SWITCH NETLIST FAIL`` on the phase limit alone. All 24
switches passed their functional checks, and output came back after 34 to
51 cycles.

==============  ======  ======================  ======================  ==================
run             corner  in mode A, high / low   in mode B, high / low   source to mux out
==============  ======  ======================  ======================  ==================
closing         SS      510.2 / 489.8           677.7 / 655.6           85.9 ps, 82.6 ps
closing         FF      502.7 / 497.3           669.8 / 663.5           52.0 ps, 50.0 ps
release 1.2     SS      497.6 / 502.4           665.9 / 667.4           83.6 ps, 80.1 ps
release 1.2     FF      498.7 / 501.3           666.6 / 666.7           48.6 ps, 46.4 ps
release 1.3     SS      499.9 / 500.1           668.9 / 664.4           94.1 ps, 86.3 ps
release 1.3     FF      500.0 / 500.0           666.0 / 667.3           51.0 ps, 49.4 ps
==============  ======  ======================  ======================  ==================

The closing run had an OR join and an AO22 scan mux, release 1.2 the NOR
and OAI22 of the frozen RTL with release 1.0's cells, and release 1.3 the
clock mux ECO (specification, section Clocks and modes). The phases were
the same in the switch windows of both directions as in steady running, so
the switch itself shortens nothing. What is left is the mux path's
duty-cycle distortion (review finding R8): the rise and fall of the path
from ``clk_a`` to the mux output differ by about 0.1 ps at SS, which the
figures round to 499.9 ps, and by less than 0.05 ps at FF. The ECO's cells
were chosen from timing of every size, threshold flavour and pin order of
the four cells on the path, and the last step from this simulation itself,
which takes the SDF's unconditional delays and so reads about 0.1 ps below
the timing report on this path (run record Clock mux balance on release
1.2). The smallest steps that those changes gave were 0.1 ps or more, and
the changes that would have come closer added 11 to 12 ps of insertion,
over the tree's budget. The miss is listed in ``signoff/pending`` with
499.9 ps at SS and 500.0 ps at FF. Timing at TT, which the simulation does
not run, gives a low phase of 499.6 ps.

The listed-figure rule was seen at work: with a list giving 499.8 ps at SS
and 500.0 ps at FF, the script exited with code 1 on release 1.2's database
(``shortest phase below the figure listed ...: slow 497.6 ps, listed
499.8 ps, fast 498.7 ps, listed 500.0 ps``) and with code 3 on the ECO's
final database. Called on its own, the reader of the list failed with code
1 on a row in the old form, without ``ps`` after the FF figure, and on two
rows, and gave no figures for a list without the row, which the script
fails with code 1.

A run takes about 8 minutes with two threads: about 50 s for the netlist
and SDF, a minute for the Icarus build, and about 2 minutes a run.

Four-state reset simulation
---------------------------

``scripts/run_reset_sim`` compiles ``tests/switch/tsc_reset_tb.sv`` with the
whole design in Icarus (``iverilog -g2012``) and runs it in ``vvp``. Every
flip-flop, latch and SRAM word of the design starts unknown, and every input of
``tsc`` is at a defined level from time zero with all four clocks running.
``core_rst_n`` and ``hresetn`` are held low for 10.67 ns from power-up and
released together. The run then reads ``ID``, ``CORE_STATE`` until the core
is out of reset, ``STATUS`` and ``RATE``, enables the interrupts, switches
to mode B and back with valid groups flowing, and ends at about 580 ns.

From the release of the resets on, 0.01 ns after every edge of ``clk_a``,
``clk_b`` and ``hclk`` and at every change of an output, the bench checks
that these are 0 or 1:

* every output of ``tsc``: ``dout_valid``, ``dout_data``, ``hreadyout``,
  ``hresp``, ``hrdata``, ``irq`` and ``scan_out``,
* the clock mux: ``open_a``, ``open_b``, ``gated_a``, ``gated_b``,
  ``source_clk``, ``core_clk`` and ``ahb_clk``,
* the resets ``rst``, ``rst_a``, ``rst_b`` and ``ahb_core_rst``,
* the switch control: its state, ``select_b``, ``mode``, ``switching``,
  ``output_enable``, ``flush``, ``chain_abort``, ``bank_load`` and
  ``switch_done``,
* the settings ``rate_b``, ``loop_enable`` and ``capture_raw``, the
  interrupt status, ``core_irq``, ``chain_busy``, ``weight_load`` and the
  weights in force,
* the AHB slave state and the crossing handshake (``cdc_idle``, ``reg_req``,
  ``reg_ack``), and the chain events ``block_ready``, ``fft_done``,
  ``set_done``, ``estimate_valid`` and ``corr_valid``.

It also checks that each switch completed and that corrected output flows
at the end.

.. code-block:: sh

   scripts/run_reset_sim             # the check
   scripts/run_reset_sim --early     # must fail: judged from time zero
   scripts/run_reset_sim --force-x   # must fail: dout_valid forced unknown for 3 ns

Last results
~~~~~~~~~~~~

On commit ``cd0a86d`` the script passed::

   RESET SIM PASS: 44 outputs and controls judged 2922 times from 10.666 ns
   to 579.500 ns, after a 10.666 ns reset from power-up

Earlier, on a scratch copy of the RTL, ``--early`` failed on unknown outputs
and controls at 0 ns, and ``--force-x`` failed on ``dout_valid`` unknown at
174.5 ns, both with exit code 1.

Scan flush simulation
---------------------

``scripts/run_scan_flush`` (``make scan-flush``) checks the eight scan chains
of a placed or routed database. It writes the netlist with OpenROAD, drops
the cells without pins (taps, fillers, decaps), builds cell models from the
kit's slow Liberty with Yosys ``read_liberty`` and takes the clock gates and
SRAMs from ``tb/models/``. Verilator then shifts with ``scan_mode``,
``scan_en``, ``core_rst_n`` and ``hresetn`` held high and every other input
low, at the 10 ns scan period, for the longest chain plus 256 cycles. Each
``scan_in`` gets 32 bits of ``0011`` runs followed by pseudo-random bits with
a seed of its own.

For every chain the script finds the one delay and polarity at which
``scan_out`` repeats ``scan_in`` and requires the stitch report's length,
inverted when the length is odd, since ``SDFH`` has only an inverting output.
It also traces each chain in the netlist from ``scan_in`` through ``SI`` and
``QN`` (through buffers, inverters and assignments) to ``scan_out``, compares
the flop order with the report, and fails if any scan flop is on no chain.
A missing tool, file or chain, an unparsed report line, a tool error or a
time-out ends in a FAIL line and exit code 1.

The simulation has no delays, so it shows that the chains are connected and
in order, not that shift meets setup or hold; those are the sign-off
command's timing checks in mode ``shift``. The trace passes only buffers and
inverters, so any other cell on a scan path reads as a broken chain.

Running it::

   scripts/run_scan_flush                      # build/flow/6_final.odb
   scripts/run_scan_flush --db build/flow/3_placed.odb
   scripts/run_scan_flush --break 3            # must fail: one flop of chain 3 bypassed

On the final databases of runs ``2026-12-21-first-route`` and
``2026-12-22-clean-signoff`` all eight chains passed: seven core chains of
791 or 792 flops and the AHB chain of 100, 5,642 scan flops traced, 1,048
shift cycles, in about 2 minutes. In the second run hold repair in shift had
put several buffers between some ``scan_in`` ports and their first flops,
which the flush passes through; the floorplan check's own chain trace
followed at most five and failed there, until it was made to follow any
number. On an
earlier placed database, ``--break 3`` failed with 403 flops of chain 3 on no
chain, and a report with one flop removed failed on chain 2, both with exit
code 1.
