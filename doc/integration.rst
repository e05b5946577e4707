Jena-TSC integration notes
==========================

``tsc`` is a hard block of 217.944 x 136.080 um in ASAP7, one flat level
with eight SRAM macros. The converter's sample bus, both converter clocks,
the core reset and the scan inputs enter on the west edge on M4, just above
the keep-out of the sample-clock PLL at the south-west corner. Corrected
samples and the scan outputs leave on the east edge on M4, and the AHB-Lite
slave and ``irq`` sit on the north edge on M5. The full port list and the
register map are in the interface specification, sections Ports and
Registers.

The figures below come from the release run ``2026-12-24-release-1.2``,
whose sign-off command passed, unless a line names another run.

Clocks
------

The chip supplies four clocks. The core clock is made inside the block by the
glitch-free mux, which passes ``clk_a`` in mode A and ``clk_b`` in mode B, and
the chip never sees it at a port.

=============  ==========  ========  ================================  ===================  ===============
port           frequency   period    source                            setup uncertainty    runs
=============  ==========  ========  ================================  ===================  ===============
``clk_a``      1.0 GHz     1.000 ns  converter                         30 ps                always
``clk_b``      750 MHz     1.333 ns  converter's second synthesizer    40 ps                always
``hclk``       400 MHz     2.5 ns    fabric                            75 ps                always
``scan_clk``   100 MHz     10 ns     chip test                         30 ps                scan shift only
=============  ==========  ========  ================================  ===================  ===============

The three functional clocks are asynchronous to one another, and the hold
uncertainty is 8 ps on every clock. Both converter clocks must keep running,
because the mux closes a source only on an edge of that source and the core
resets synchronously on ``clk_a``.

The converter launches each sample group on the rising edge of the clock in
use, and the DDC captures ``dout_valid`` and ``dout_data`` on the rising edge
of the same clock, ``clk_a`` in mode A and ``clk_b`` in mode B. The output
registers launch corrected group g at edge 11 of the latency count, and the
DDC takes it at the next rising edge, edge 12. Of the period the chip may
spend 0.40 ns in ``func_a`` and 0.53 ns in ``func_b`` between the block's pins
and the DDC's flip-flops, setup included, with a minimum of 0 (every port is
under Port budgets).

These budgets count from the mean arrival of the core clock at the block's
port registers, not from the clock pin, and that arrival lies behind the pin
by the block's tree. The core tree's insertion (its latest sink) was
340.4 ps in mode A and 332.3 ps in mode B at SS, and 225.7 and 224.0 ps at
FF. The chip must clock the converter and the DDC so that their offset from
the block's port registers, with the wires, stays within the budgets. The
timing models carry the insertion, and a chip-level timing run sees it.
Output hold at the DDC ports had 48.2 ps to spare at FF in both rate modes
(closure note, Port paths).

Rate switch
-----------

A rate switch is run by software, the converter and the block together. The
block cannot tell whether the converter has followed, so the order below
must be kept. The switch as seen at the ports and registers, edge by edge,
is in the interface specification, section Rate switch.

1. The converter drops ``adc_valid`` on its current clock.
2. With ``adc_valid`` held low, the converter moves its output to the new
   clock.
3. Software writes the new rate to ``RATE_B`` (bit 0 of ``RATE``).
4. Software waits for ``SWITCH_DONE``. It can poll ``STATUS`` until bit 1
   (switch in progress) clears, or set bit 2 of ``IRQ_ENABLE`` and take
   ``irq``. ``SWITCH_DONE`` is cleared by writing 1 to bit 2 of
   ``IRQ_STATUS``.
5. The converter raises ``adc_valid`` on the new clock.

While the converter moves, ``adc_valid`` is sampled on a clock that is not
its own, so it must stay low without a glitch from step 1 to step 5. The
DDC must capture on the new clock before the first new group reaches it.
``dout_valid`` stays low, and ``dout_data`` zero, from the switch until then.

The block drops ``dout_valid`` within two edges of the write reaching the
core, stops the core clock low while the old source closes, discards the
groups of the first 11 edges on the new source and then sets
``SWITCH_DONE``. Background blocks in flight are discarded and flagged by
``INTERRUPTED``. Once ``adc_valid`` rises, the first corrected group reaches
the DDC 15 cycles after the first valid group is taken (``LATENCY`` of 12 and
the three groups after it in its filter span). In the rate-switch simulation
of run ``2026-12-24-release-1.2``, whose switches follow the order above,
output came back at most 52 cycles after the first edge of the new clock,
and at most 51 on the routed netlist with SDF delays.

Resets and boot
---------------

The two resets are independent, and neither has to come first.

=================  ============  =============================  ====================================  ==========================================
reset              domain        assertion and release          shortest pulse                        while low
=================  ============  =============================  ====================================  ==========================================
``core_rst_n``     core, mux     asynchronous, released by      8 cycles of the slower running        ``clk_a`` must run, ``adc_valid`` is
                                 the block on each domain's     clock (10.7 ns with both running)     ignored, ``dout_*`` low, core registers
                                 own clock                                                            answer ERROR
``hresetn``        AHB slave     synchronous, released on a     one rising edge of ``hclk``           masters drive IDLE, the slave holds
                                 rising edge of ``hclk``                                              ``hreadyout`` high and ``hresp`` low
=================  ============  =============================  ====================================  ==========================================

At power-up we hold both low with ``clk_a``, ``clk_b`` and ``hclk``
running. ``scan_mode`` and ``scan_en`` must be low in functional operation.
After ``core_rst_n`` rises, ``CORE_STATE`` reads 0 two ``hclk`` edges later,
and from then on core registers are served. ``ID`` and ``CORE_STATE`` answer
at all times. An access in the first cycle after ``hresetn`` rises is
served.

A core reset always returns the block to mode A, with every register at its
reset value. After any core reset, including one taken in mode B, the
converter must deliver on ``clk_a`` and the DDC must capture on ``clk_a``. The
reset simulation held both resets low for 10.67 ns from power-up and released
them together (commit ``cd0a86d``).

The twiddle table is an SRAM and must be written at boot, while ``LOOP_EN``
is clear, which is its reset value. Software writes the 256 words at
``0x1000 + 4i`` with cos(2 pi i / 1024) in bits 15:0 and sin(2 pi i / 1024)
in bits 31:16, signed with an LSB of 2^-15 (word 0 is ``0x00007FFF``, word
128 is ``0x5A825A82``). Any access to the table while ``LOOP_EN`` is set gets
ERROR and writes nothing. Software then sets the skew banks, ``BLOCKS``,
``GAIN`` and ``IRQ_ENABLE`` as needed and sets ``LOOP_EN``. A core reset keeps
the table, and it need not be written again after one.

Scan
----

``scan_mode`` is static and selects ``scan_clk`` for both the core and the AHB
domain. Only shift is timed (``scan_mode`` and ``scan_en`` both high), and a
capture cycle with ``scan_en`` low under ``scan_mode`` is not one of the
block's timed modes. In functional operation the constraints take
``scan_in`` as held low by the chip's test controller.

====================  =====  ==========================================================
port                  dir    hook-up
====================  =====  ==========================================================
``scan_clk``          in     shift clock, 100 MHz
``scan_mode``         in     static, high for scan, low in function
``scan_en``           in     shift enable
``scan_in[7:0]``      in     chain inputs, low in function
``scan_out[7:0]``     out    chain outputs, each driven by a buffer beside its last flop
====================  =====  ==========================================================

Flip-flops are stitched by location after global placement, so the lengths
below belong to that run and change with each layout. The flow writes the
stitch order to ``scan_chains.txt`` in the build folder.

=======  ======  ==================
chain    domain  flops
=======  ======  ==================
0 to 6   core    791 or 792 each
7        AHB     146
=======  ======  ==================

Chain 0 held 792 flops, and the eight chains 5,688 in all. ASAP7's ``SDFH``
has only an inverted output. Every stage therefore inverts, and a chain of
odd length returns the complement of what was shifted in. The flops of the
clock mux and of the reset synchronisers are on no chain. The scan flush
shifted through all eight chains of the final netlist with ``core_rst_n`` and
``hresetn`` held high.

Port budgets
------------

Every budget counts from the mean clock arrival at the port registers (see
Clocks), and every minimum delay is 0. The constraints drive each input with
a ``BUFx4_ASAP7_75t_R`` and load each output with 4 fF.

==================================================  ============  ================  ==========  ===========
ports                                               clock         mode              input ns    output ns
==================================================  ============  ================  ==========  ===========
``adc_valid``, ``adc_data``                         ``clk_a``     ``func_a``        0.45
``adc_valid``, ``adc_data``                         ``clk_b``     ``func_b``        0.60
``dout_valid``, ``dout_data``                       ``clk_a``     ``func_a``                    0.40
``dout_valid``, ``dout_data``                       ``clk_b``     ``func_b``                    0.53
AHB inputs and ``hresetn``                          ``hclk``      both functional   1.25
``hreadyout``, ``hresp``, ``hrdata``, ``irq``       ``hclk``      both functional               1.00
``scan_in``, ``scan_en``                            ``scan_clk``  ``shift``         2.0
``scan_out``                                        ``scan_clk``  ``shift``                     2.0
every other data port                               ``scan_clk``  ``shift``         2.0         2.0
==================================================  ============  ================  ==========  ===========

A few ports are bounded instead of budgeted. ``core_rst_n`` has at most one
``clk_a`` period (1.0 ns) to the four reset synchronisers, with no hold
check. In the functional modes ``scan_out`` has at most 1.0 ns and no hold
check, because it is read only in shift. ``scan_mode`` is static and has no
budget.

Upper metals and supply
-----------------------

The block routes signals on M2 to M7 and clocks on M4 to M7, and M1 carries
only the cells' own pins and rails. M8 and M9 belong to the chip. In the
block they carry only the supply mesh, which is the chip's grid over the
block, with the block's ``VDD`` and ``VSS`` pins on M9.

=====  ==========  ===========  ============
layer  direction   width (um)   pitch (um)
=====  ==========  ===========  ============
M7     vertical    0.544        3.6
M8     horizontal  1.8          5.6
M9     vertical    1.75         5.556
=====  ==========  ===========  ============

The drop analysis feeds the mesh only at the chip's bumps, one for each rail
every 50 um, at these points in the block's own coordinates, from its
south-west corner:

=====  =======================  ==========================================
rail   bump points (um)         points used
=====  =======================  ==========================================
VDD    x = 25 + 50i,            11 (x 25 to 175, y 25 to 125), without
       y = 25 + 50j             (25, 25), which lies over the keep-out
VSS    x = 50 + 50i,            8 (x 50 to 200, y 50 and 100)
       y = 50 + 50j
=====  =======================  ==========================================

With those bumps the static drop was 1.43% on VDD and 2.16% on VSS against
3% for each rail, at 94.5 mW in the workload. That limit covers the path from
bump to cell, and the drop from the chip's supply to the bumps adds to it.
The SRAMs' power was taken as 6 mW for each 256x64 and 3 mW for the 256x32.
It rests on their typical-only views, and the drop is an estimate. A bump
that lands elsewhere on the block is not covered by these figures, and its
position must go into the sources of the power section of
``signoff/tsc.common.toml`` for a new analysis. The block draws no M8 or M9
over the keep-out.

Two instances on one chip
-------------------------

The chip carries one ``tsc`` for each of its two converters. The
architecture describes a single instance and gives no orientation for the
two, and it does not say whether they share ``hclk``, the AHB bus or
``scan_clk``. Nothing in the block couples two instances, and these are the
chip's choices, within what follows from the block itself.

* Each instance takes ``clk_a`` and ``clk_b`` from its own converter, and
  switches rate on its own ``RATE_B``.
* Each is an AHB-Lite slave with its own ``hsel`` and a 16 KB window
  (``haddr[13:0]``). ``ID`` reads ``0x54534301`` in both, and software tells
  them apart by address only.
* Each has its own keep-out at its south-west corner for the sample-clock
  PLL, with its converter pins on the west edge beside it.
* Each draws about 94.5 mW in the workload, about 189 mW for the pair.
* The drop figures hold only where the bumps fall on the points above. An
  instance that is mirrored, rotated or placed off the 50 um bump grid needs
  its own analysis.

Hand-off views
--------------

``make views`` writes every view into ``build/flow/views/``, or into
``views/`` under the folder that ``BUILD=build/NAME`` names. It depends on the
GDS, and in an empty build folder it runs the whole flow from synthesis first.
The views of release 1.2 were written by ``make signoff`` in run
``2026-12-24-release-1.2``, which builds them first.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - file
     - content
     - written by
   * - ``tsc.lef``
     - abstract LEF of the final database
     - ``flow/views.tcl``
   * - ``tsc_slow.lib``, ``tsc_typical.lib``, ``tsc_fast.lib``
     - timing models at SS, TT and FF in mode A, one OpenROAD session a corner
     - ``flow/views.tcl``
   * - ``tsc_func_a.sdc``, ``tsc_func_b.sdc``, ``tsc_shift.sdc``
     - the constraints of each mode as read on the final database
     - ``flow/mode_sdc.tcl``
   * - ``6_final.v``
     - netlist without fillers, decaps and tap cells
     - ``flow/final.tcl``
   * - ``6_final.spef``
     - parasitics extracted with the kit's rules
     - ``flow/final.tcl``
   * - ``6_final.gds``
     - layout, merged by the ORFS ``do-gds`` step from our DEF
     - Makefile

The netlist, SPEF and GDS are copies of the flow's own files, which
``make route`` builds in the build folder. The LEF, the Liberty files and the
SDC files come only from ``make views``.

* The abstract obstructs every layer that the block uses over the whole
  outline except the keep-out. Over the keep-out it has no obstruction on M1
  to M5, M8, M9 or the implant layers, so the chip can place the PLL there.
  On M6 and M7 it obstructs only the block's own wires and vias that cross
  the keep-out, each grown by the layer's minimum spacing of 0.032 um, and
  the chip can route across the rest. No pin lies in the keep-out. The
  floorplan check holds the written abstract to these rules at sign-off.
* Each Liberty file is written with the constraints of ``func_a`` on the
  final parasitics, with propagated clocks and the core clock at the mux
  output. The input driving cell is left out, since a model counts it into
  every arc and the chip adds its own. There is no model of mode B or of
  shift, which the chip can time from the netlist, the SPEF and the SDC of
  the mode. The SRAMs have a typical view only, which serves every corner,
  and their arcs are estimates.
* The SDC files are written with ``write_sdc`` after the tree is built. They
  hold the generated core clock at the mux output and give the port budgets
  against a register clock pin of the block.
* The fakeram macros have no layout in the kit, and the GDS holds them as
  empty cells, as the platform allows.
