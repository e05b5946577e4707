The core runs on one of the two converter clocks, chosen by the rate in use,
and the AHB slave runs on ``hclk``. Both reach their trees through a scan mux,
which hands them ``scan_clk`` during scan shift.

=============  ==============  ===================  ==============================================
clock          source          period               clocks
=============  ==============  ===================  ==============================================
``clk_a``      port            1.000 ns             the core in mode A, and its own side of the mux
``clk_b``      port            1.333 ns             the core in mode B, and its own side of the mux
``core_clk``   mux output      1.000 or 1.333 ns    every core flip-flop and SRAM
``hclk``       port            2.5 ns               the AHB slave and the AHB side of the crossing
``scan_clk``   port            10 ns                both domains in scan shift
=============  ==============  ===================  ==============================================

The timer sees three modes. In each functional mode the gate of the unused
source is held closed, so only the selected source reaches the core tree,
while the flip-flops of the other side of the mux are still timed on their
own clock.

============  ===========================================================  =========================================================
mode          case analysis                                                clocks timed
============  ===========================================================  =========================================================
``func_a``    ``scan_mode`` 0, ``scan_en`` 0, ``u_gate_b`` output 0         ``core_clk`` from ``clk_a``, ``clk_b`` at the mux, ``hclk``
``func_b``    ``scan_mode`` 0, ``scan_en`` 0, ``u_gate_a`` output 0         ``core_clk`` from ``clk_b``, ``clk_a`` at the mux, ``hclk``
``shift``     ``scan_mode`` 1, ``scan_en`` 1                                ``scan_clk`` on every chain, ``clk_a`` and ``clk_b`` at the mux
============  ===========================================================  =========================================================

Glitch-free mux
~~~~~~~~~~~~~~~

``tsc_clock_mux`` gates each source with a kit ICG and joins the two gated
clocks in a NOR, whose output the core's scan mux, an OAI22, inverts back. Each gate's enable is the second of two flip-flops clocked by that
gate's own source, and each side asks to open only while the other side's
enable is low. Every cell on the clock path is a kit cell instantiated
by name, so synthesis keeps it as written and the constraints can find it.
The flow must not resize these cells or swap their threshold.

The join and the core's scan mux are inverting, so each edge of the source
passes one rising and one falling output on its way to the tree, and their
rise and fall delays nearly cancel, where an OR and an AO22 left the fall
12.5 ps slower than the rise at SS (design review R8, duty-cycle
distortion). The scan clock passes an inverter ahead of the OAI22.

=============================================  =========================  ===================================================
instance                                       cell                       job
=============================================  =========================  ===================================================
``u_clock_mux/u_gate_a/u_icg``                 ``ICGx1_ASAP7_75t_SL``     gates ``clk_a``
``u_clock_mux/u_gate_b/u_icg``                 ``ICGx1_ASAP7_75t_SL``     gates ``clk_b``
``u_clock_mux/u_join``                         ``NOR2x1_ASAP7_75t_R``     joins the gated clocks, inverted; ``gated_a`` on pin B
``u_clock_mux/u_scan_inv``                     ``INVx2_ASAP7_75t_SL``     inverts ``scan_clk`` for the core's scan mux
``u_clock_mux/u_scan_mux_core``                ``OAI22x1_ASAP7_75t_SL``   ``scan_clk`` or the source (pin A2), root of the core tree
``u_clock_mux/u_scan_mux_ahb``                 ``AO22x2_ASAP7_75t_SL``    ``scan_clk`` or ``hclk``, root of the AHB tree
``u_clock_mux/u_sync_a/stage1``, ``stage2``    flip-flops on ``clk_a``    enable of the ``clk_a`` gate (``open_a``)
``u_clock_mux/u_sync_b/stage1``, ``stage2``    flip-flops on ``clk_b``    enable of the ``clk_b`` gate (``open_b``)
=============================================  =========================  ===================================================

The join's size and threshold, the pins that the clock takes and the
``clk_a`` port buffer (``BUFx2_ASAP7_75t_L``) are those of the clock mux
ECO of release 1.3, which chose them on the routed layout of release 1.2 so
that the two edges of ``clk_a`` reach the mux output at nearly the same time.
The frozen RTL keeps release 1.2's ``NOR2x2_ASAP7_75t_SL`` with ``gated_a`` on
pin A and the source on the OAI22's pin A1, and the ECO's patch in ``eco/``
changes its copy to the cells above. What is left of the difference is in
the verification document, section Rate-switch simulation. The ``clk_b``
side is not balanced, since its half period of 667 ps leaves room
for a few picoseconds of distortion.

The requests are

    request_a = (not select_b or rst_a) and not open_b

    request_b = select_b and not open_a

where ``select_b`` comes from the switch control and ``rst_a`` is the core
reset synchronised to ``clk_a``. The ICG latches its enable while its clock is
low. An enable that falls just after a rising edge therefore lets that high
phase through whole and holds the output low from the falling edge on, and an
enable that rises lets the next rising edge through. Every high and low phase
at the mux output is thus a whole phase of one source, at least 500 ps in mode
A and 667 ps in mode B, apart from the stop described below.

Take a switch from A to B. ``u_sync_a`` takes the low request at the first
``clk_a`` edge after ``select_b`` rises, and ``open_a`` falls at the second,
whose high phase is the last one from ``clk_a``. ``u_sync_b`` sees ``open_a``
low at its next edge, ``open_b`` rises one ``clk_b`` edge later, and the first
``clk_b`` high phase comes one period after that. The core clock therefore
stays low for two to three ``clk_b`` periods. In a simulation of the mux
with the kit cells' functional models and random phases in both directions,
the time from the last old rising edge to the first new one was 2.0 to
4.0 ns. The interlock only needs each enable to
reach the other side's synchroniser before ``select_b`` can change again. The
switch control holds ``select_b`` for at least eleven core edges after the new
source opens, so the bound of one ``clk_a`` period given below keeps these
paths far inside that.

The core reset reaches the mux through ``u_reset_sync_a`` and
``u_reset_sync_b``. ``rst_b`` clears ``u_sync_b`` synchronously, so ``clk_b``
closes at its next rising edge after a whole high phase. ``rst_a`` only raises
the request of ``clk_a``, which still waits for ``open_b`` to fall, so a reset
in mode B closes ``clk_b`` before ``clk_a`` opens. The ``clk_a`` chain has no
reset of its own, because a reset must let ``clk_a`` run for the core's
synchronous resets, and neither chain has an asynchronous one, which would
open ``clk_a`` and close ``clk_b`` at the same instant. After a reset the mux
is on ``clk_a``.

The mux status ``open_a`` and ``open_b`` goes to the switch control, which
brings it into the core domain through ``u_switch_ctrl/u_sync_open_a`` and
``u_switch_ctrl/u_sync_open_b``.

Scan muxes
~~~~~~~~~~

``u_scan_mux_core`` and ``u_scan_mux_ahb`` pass ``scan_clk`` when
``scan_mode`` is high. ``scan_mode`` is static, so they never switch under a
running clock. The test enables of the two source gates are tied low, because
in shift the source side is not used and in function it must never be forced
open. The mux flip-flops and the reset synchronisers stay off the scan chains.

Rate switch
~~~~~~~~~~~

The switch control (``tsc_switch_ctrl``) runs on the core clock. ``RATE_B``
is a level in the register file, and the switch control starts a switch
whenever it is idle and ``RATE_B`` differs from the rate in use (``mode``).
The table follows one switch by core clock edge. W is the edge at which the
write of ``RATE_B`` lands in the register file, and N0 is the first edge from
the new source.

=============  ==========================================================================
edge           event
=============  ==========================================================================
W              ``RATE_B`` takes the new value
W+1            ``output_enable`` falls, ``flush`` rises, ``chain_abort`` is high for one cycle, ``select_b`` takes the new rate, ``switching`` rises
W+2            ``INTERRUPTED`` is set if any unit's ``busy`` was high with ``chain_abort``, and the output registers launch ``dout_valid`` low
W+2, W+3       the last two edges from the old source (see the mux above)
N0             first edge from the new source, after the core clock stopped low
N2             the new source's status has passed its synchroniser: ``mode`` takes the new rate and ``bank_load`` is high for one cycle
N3 to N10      settling, with ``flush`` held
N10            ``flush`` falls, ``output_enable`` rises, ``switching`` falls, ``switch_done`` is high for one cycle
N11            ``SWITCH_DONE`` is set, and the input registers take valid groups again
=============  ==========================================================================

Groups taken at N0 to N10 are discarded. The converter keeps ``adc_valid``
low through the switch in any case, and raises it on the new clock only once
software has seen ``SWITCH_DONE`` (interface specification, section Rate
switch), so the discard guards against a converter that is early. ``bank_load`` comes at the start of the settling so
that the loop filter has eight cycles to compute the new mode's weights
before the first new group enters the filter. ``dout_valid`` rises once a
group taken from N11 on has its whole filter span valid, ``LATENCY`` + 3
edges after the first valid group, which keeps within the 64 cycles of the
interface specification when the converter resumes within 38 edges of N11. The same simulation gave N10 for
``output_enable`` in every switch in both directions.

The weights loaded after ``bank_load`` set neither ``LOAD_DONE`` nor
``STATUS`` bit 3, which report loads made by the loop itself (an estimate, or
a skew write at a block boundary or with ``LOOP_EN`` clear).

A write of ``RATE_B`` during a switch changes only the register. The switch
control compares again when it returns to idle, and starts a second switch at
N11 if the request differs from the new ``mode``. A core reset during a switch
abandons it, and the mux returns to ``clk_a``.

Crossings
~~~~~~~~~

Every crossing passes a two-flop synchroniser, or is held data taken only
after its request or acknowledge has passed one. The constraints bound each
path with set_max_delay and -ignore_clock_latency and leave out the hold
check. The held words change at the AHB edge that raises the request, and
the core side takes them only after the request has passed two core edges,
so they have at least one core period. The response is written at the core
edge that raises the acknowledge and is taken two AHB edges later.

==============================  ==============  ==============  ===================================================================  ===================
signal                          from            to              receiving flip-flops                                                 bound
==============================  ==============  ==============  ===================================================================  ===================
``select_b``                    core            clk_a, clk_b    ``u_clock_mux/u_sync_a/stage1``, ``u_clock_mux/u_sync_b/stage1``       one ``clk_a`` period
``open_b``                      clk_b           clk_a           ``u_clock_mux/u_sync_a/stage1``                                      one ``clk_a`` period
``open_a``                      clk_a           clk_b           ``u_clock_mux/u_sync_b/stage1``                                      one ``clk_a`` period
``open_a``, ``open_b``          clk_a, clk_b    core            ``u_switch_ctrl/u_sync_open_a/stage1``, ``u_sync_open_b/stage1``     one ``clk_a`` period
crossing request                AHB             core            ``u_cdc/u_sync_request/stage1``                                      one core period
held address, write, data       AHB             core            ``u_cdc`` ``core_addr``, ``core_write``, ``core_wdata``              one core period
crossing acknowledge            core            AHB             ``u_cdc/u_sync_acknowledge/stage1``                                  one core period
response data and error         core            AHB             ``u_ahb_slave`` ``hrdata`` and ``state``                             one core period
interrupt level                 core            AHB             ``u_ahb_slave/u_sync_irq/stage1``                                    one core period
``core_rst_n``                  port            every domain    ``u_reset_sync_a``, ``_b``, ``_core``, ``_core_ahb``                 one ``clk_a`` period
==============================  ==============  ==============  ===================================================================  ===================

Every reset synchroniser has two stages, ``stage1`` and ``stage2``, with an
asynchronous reset and no other input.

Resets
~~~~~~

``core_rst_n`` asserts at once in four synchronisers: ``u_reset_sync_core``
on the core clock, ``u_reset_sync_a`` and ``u_reset_sync_b`` for the mux, and
``u_reset_sync_core_ahb`` on the AHB clock. Each releases on the second edge
of its own clock after ``core_rst_n`` rises. The core flip-flops take ``rst``
synchronously, so the core clock must run during reset, and the mux makes
sure it does from ``clk_a``.

``hresetn`` has no synchroniser. It is a synchronous reset of the AHB domain,
timed like the other AHB inputs. AHB-Lite releases HRESETn on a rising edge of
HCLK and lets a master start a transfer in the very next cycle. A synchroniser
would keep the slave in reset for two more edges while ``hreadyout`` is high,
and that transfer would be lost. While ``hresetn`` is low the slave drives
``hreadyout`` high and ``hresp`` low and takes no transfer, and masters drive
IDLE.

=================  ===========================================================================
reset alone        what the other domain sees
=================  ===========================================================================
``core_rst_n``     ``CORE_STATE`` reads 1 from the first AHB edge after the fall, and ``irq`` falls at that edge. Any core access, including one already waiting for the core, ends with ERROR. The crossing's AHB side is cleared. ``CORE_STATE`` returns to 0 two AHB edges after the rise. A core access after that is served, with wait states if the core's own synchroniser is still releasing
``hresetn``        The core sees nothing. The crossing's request and held words are cleared only by the core reset, so a core access in flight, even one still in its first data cycle, completes in the core and its response is dropped. A core access waiting in wait states for the crossing when ``hresetn`` falls is kept with its address and data, starts when the crossing is idle, completes in the core, and its response is dropped. Exactly one access is kept, and only the core reset clears it. If ``hresetn`` falls again before the kept access has started, a core access then waiting behind it is dropped before it starts. ``irq`` is low during the reset and follows the core again two AHB edges after it
=================  ===========================================================================

The core reset must be held long enough for the mux to reach ``clk_a`` while
``rst_a`` still holds its request. From the fall of ``core_rst_n``,
``clk_b`` closes within one ``clk_b`` period and ``clk_a`` opens on the third
``clk_a`` edge after that, 4.3 ns at most. ``rst_a`` releases two ``clk_a``
edges after the rise. We therefore ask for ``core_rst_n`` low for at least 8
cycles of the slower running clock (10.7 ns with both clocks running), which
also gives every core flip-flop at least eight core edges in reset. A shorter
pulse is still glitch-free and the mux still ends on ``clk_a``, but part of
the core may miss the reset. ``hresetn`` must be low at one rising edge of
``hclk`` at least.
