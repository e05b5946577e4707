Jena-TSC interface
==================

This is what is seen at the ports and registers of ``tsc``. A testbench is
written from it alone. Times are at the port pins, and cycles are core clock
cycles unless an AHB clock is named.

Ports
-----

=====================  =====  =====  ===========  =================================================
port                   dir    side   clock        use
=====================  =====  =====  ===========  =================================================
``clk_a``              in     west                converter clock, 1.0 GHz, mode A
``clk_b``              in     west                second converter clock, 750 MHz, mode B
``core_rst_n``         in     west   async        core reset, active low
``adc_valid``          in     west   core         group valid
``adc_data[47:0]``     in     west   core         four 12-bit samples, two's complement, lane k in bits 12k+11 to 12k, lane 0 the oldest
``scan_clk``           in     west                scan shift clock, 100 MHz
``scan_mode``          in     west   static       selects ``scan_clk`` for both clock domains
``scan_en``            in     west   scan_clk     shift enable
``scan_in[7:0]``       in     west   scan_clk     chain inputs
``dout_valid``         out    east   core         corrected group valid
``dout_data[63:0]``    out    east   core         four 16-bit corrected samples, lane k in bits 16k+15 to 16k
``scan_out[7:0]``      out    east   scan_clk     chain outputs, low until scan insertion
``hclk``               in     north               AHB clock, 400 MHz
``hresetn``            in     north  hclk         AHB reset, active low, released on an ``hclk`` edge
``hsel``               in     north  hclk         AHB-Lite slave select
``haddr[13:0]``        in     north  hclk         byte address
``htrans[1:0]``        in     north  hclk         transfer type; only bit 1 is read, so NONSEQ and SEQ are taken alike and IDLE and BUSY are ignored
``hwrite``             in     north  hclk         write
``hsize[2:0]``         in     north  hclk         transfer size, only word (2) is accepted
``hwdata[31:0]``       in     north  hclk         write data
``hready``             in     north  hclk         previous transfer complete
``hreadyout``          out    north  hclk         this slave ready
``hresp``              out    north  hclk         ERROR when high
``hrdata[31:0]``       out    north  hclk         read data
``irq``                out    north  hclk         interrupt, active high, level
=====================  =====  =====  ===========  =================================================

The core clock is ``clk_a`` in mode A and ``clk_b`` in mode B. The converter
launches each group on the clock of the current mode, and the DDC captures
``dout_*`` on the same clock.

Timing budgets
~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers. Minimum
delays are zero.

==============================  ==========  ===========  ==========  ============
ports                           clock       mode         input ns    output ns
==============================  ==========  ===========  ==========  ============
``adc_valid``, ``adc_data``     ``clk_a``   ``func_a``   0.45
``adc_valid``, ``adc_data``     ``clk_b``   ``func_b``   0.60
``dout_valid``, ``dout_data``   ``clk_a``   ``func_a``               0.40
``dout_valid``, ``dout_data``   ``clk_b``   ``func_b``               0.53
AHB inputs                      ``hclk``    both         1.25
AHB outputs and ``irq``         ``hclk``    both                     1.00
``scan_in``, ``scan_en``        scan_clk    ``shift``    2.0
``scan_out``                    scan_clk    ``shift``                2.0
==============================  ==========  ===========  ==========  ============

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
4 fF. ``scan_mode`` is static and takes no budget.

Sample stream
-------------

A group is taken at a rising edge of the core clock when ``adc_valid`` is
high. Corrected group g leaves on ``dout_data`` with ``dout_valid`` high a
fixed number of cycles later, the same in both modes. The testbench measures
it from the cycle in which it drives a group to the cycle in which it samples
that group's result. Its value is the ``LATENCY`` of ``tsc_coeff_pkg``, and
it is at most 13.

``dout_valid`` is high for group g only if g and every group in its filter
span were valid, and ``output_enable`` was high (the rate switch clears it).
``dout_data`` is zero whenever ``dout_valid`` is low. With every weight zero
(all skew values zero), ``dout_data`` lane k equals ``adc_data`` lane k of
the same group times 16.

Registers
---------

Word accesses only (``hsize`` = 2). An access with another size, to an
address that is not in the table, or to a core register while the core is in
reset, gets a two-cycle ERROR response. Writes to read-only fields are
ignored. Bits not named in the table read zero, and writes to them are
ignored. Reset values are given after the field. Registers marked AHB live in
the AHB domain; every other register lives in the core domain and is reached
through the crossing, which adds wait states. A core-domain access takes 5 to
7 wait states in mode A and 6 to 8 in mode B, and up to two more right behind
another core access. An averager read that meets a pass also waits for the
pass to end, at most 522 core cycles.

=========  ==================  ======  ============================================================
address    name                access  fields
=========  ==================  ======  ============================================================
0x0000     ``ID``              RO AHB  0x54534301
0x0004     ``CORE_STATE``      RO AHB  bit 0: the core is in reset
0x0010     ``CTRL``            RW      bit 0 ``LOOP_EN`` (0); bit 1 ``CAPTURE_RAW`` (0); bit 2 ``REF_MANUAL`` (0); bit 3 ``HOLD`` (0)
0x0014     ``RATE``            RW      bit 0 ``RATE_B`` requested (0); bit 1 rate in use, RO; bit 2 switch in progress, RO
0x0018     ``BLOCKS``          RW      bits 6:0: blocks per estimate, 1 to 64 (4); 0 reads as written and acts as 1; a set keeps the value in force when its first block starts
0x001C     ``GAIN``            RW      bits 2:0: loop gain, mu = 2^-(GAIN+1) (2)
0x0020     ``REF_BIN``         RW      bits 8:0: reference bin used when ``REF_MANUAL`` is set (0)
0x0024     ``MARGIN``          RW      bits 4:0: the reference bin must exceed the set's mean power by 2^MARGIN (10)
0x0030     ``STATUS``          RO      bit 0 rate in use; bit 1 switch in progress; bit 2 chain busy; bit 3 weights loaded since the last switch; bits 15:8 the estimates made (``REF_USED`` bit 31 set), with ``HOLD`` set too, modulo 256
0x0034     ``IRQ_STATUS``      W1C     bit 0 ``SET_DONE``: a set ended, including a set that only builds the list; bit 1 ``LOAD_DONE``; bit 2 ``SWITCH_DONE``; bit 3 ``INTERRUPTED``; bit 4 ``REF_LOST``
0x0038     ``IRQ_ENABLE``      RW      same bits as ``IRQ_STATUS`` (0)
0x003C     ``REF_USED``        RO      bits 8:0 reference bin of the latest set that has one; bit 31 that set's estimate was made
0x0040     ``SKEW_A0`` to 3    RW      bits 15:0 skew of channel k in mode A, signed, LSB 2^-20 sample (0), at 0x40 + 4k
0x0050     ``SKEW_B0`` to 3    RW      bits 15:0 skew of channel k in mode B, at 0x50 + 4k
0x0060     ``WEIGHT`` t,k      RO      bits 15:0 weight in force for term t and channel k, at 0x60 + 16t + 4k
0x00A0     ``TONE_BIN0`` to 7  RO      bits 8:0 bin of list entry i, at 0xA0 + 8i; entry 0 is the strongest
0x00A4     ``TONE_POW0`` to 7  RO      bits 31:0 power of list entry i, at 0xA4 + 8i
0x1000     ``TWIDDLE``         RW      256 words at 0x1000 + 4i: bits 15:0 cos(2 pi i / 1024), bits 31:16 sin(2 pi i / 1024), signed, LSB 2^-15, with cos(0) written as 32767
0x2000     ``AVG_POW``         RO      512 words at 0x2000 + 4j: accumulated power of bin j
0x2800     ``AVG_EVEN``        RO      256 pairs at 0x2800 + 8m: real, then imaginary part of tone-referenced bin 2m
0x3000     ``AVG_ODD``         RO      256 pairs at 0x3000 + 8m: the same for bin 2m+1
=========  ==================  ======  ============================================================

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. It follows them one core cycle and two AHB clocks later, so it
has settled when a write to either register completes.

``LOAD_DONE`` and ``STATUS`` bit 3 are set by the loop's own weight loads,
not by the bank load that ends a rate switch. A skew write is clamped to
plus or minus 31,457 before it is stored. ``WEIGHT`` registers of terms that
are not built (t of ``TERMS`` and above) and list entries that hold no tone
read zero.

Writing ``RATE_B`` starts a rate switch when it differs from the rate in use.
Writing a skew register of the mode in use loads new weights at the next
capture block boundary, or at once when ``LOOP_EN`` is clear. An estimate
taken by the loop, or a skew write, loads weights even when the value stays
the same. The twiddle table must be written while ``LOOP_EN`` is clear,
before the loop is enabled.

``REF_USED`` is written when a set's list is done and its tones are paired,
545 cycles after ``SET_DONE`` is set. Bits 8:0 then take the set's reference
bin (0 when no entry was eligible) and bit 31 clears. Bit 31 is set when the
estimate is made, 680 + ``MARGIN`` cycles after ``SET_DONE`` (690 at the
reset value, and 15 fewer for each channel whose estimate saturates). It stays
clear when the set raises ``REF_LOST``, or when ``LOOP_EN`` is cleared or a
switch aborts the chain first. A set that only builds the list raises no
``REF_LOST`` and leaves ``REF_USED`` as it was, and so does a set stopped
before its list is done.

Rate switch
-----------

A rate switch is made by the converter, software and the block together, and
the sequence below is what keeps a group launched on one clock from being
taken with ``adc_valid`` high on the other. It is the same in both
directions. From A to B the old clock is ``clk_a``, the new clock is
``clk_b`` and ``RATE_B`` is written 1. From B to A it is the other way round.

1. The converter drops ``adc_valid`` on the old clock, which is still the
   core clock, and holds it low until step 6.
2. The converter moves its output to the new clock. While it moves,
   ``adc_valid`` stays low and ``adc_data`` may change at any time, on either
   clock.
3. Software writes ``RATE_B``. The write may come at any time once
   ``adc_valid`` is low, during step 2 as well.
4. The block switches (see below) and sets ``SWITCH_DONE`` 11 edges after the
   first edge of the new clock.
5. Software waits for ``SWITCH_DONE``, either through ``irq`` with
   ``IRQ_ENABLE`` bit 2 set or by reading ``IRQ_STATUS``. Reading ``RATE``
   until bit 1 shows the new rate and bit 2 is clear serves as well, since
   bit 2 falls one edge before ``SWITCH_DONE`` is set.
6. The converter raises ``adc_valid`` on the new clock, which is now the core
   clock.

The DDC captures ``dout_*`` on the core clock. It can move to the new clock
at any time while ``dout_valid`` is low, which holds from a few edges after
step 1 until the output resumes.

While ``adc_valid`` is low the input registers still take ``adc_data`` at
every edge, but an invalid group enters the window as zeros, and nothing
else in the block reads ``adc_valid`` or ``adc_data``. A sample that changes
inside the setup or hold window of the input registers therefore reaches no
other logic. The block cannot tell which clock launched a group, so it does
not detect a converter that breaks the sequence, for example one that keeps
``adc_valid`` high while it moves, raises it before ``SWITCH_DONE``, or stays
on the old clock. Such groups are taken with any timing against the core
clock, and corrupt samples can leave with ``dout_valid`` high. No port or
register reports it.

In step 4 the block does the following when ``RATE_B`` differs from the rate
in use.

* Output is disabled within two edges of the write reaching the core. Every
  block in flight in the background chain, and any pending weight load, is
  discarded, and ``INTERRUPTED`` is set if anything was discarded. A block
  being captured is restarted by the gap once the invalid groups reach the
  capture unit, about ``LATENCY`` edges after ``adc_valid`` falls, and a
  block restarted that way before the switch is not counted.
* The core clock stops low while the old source is closed, then restarts
  from the new source. The switch makes no high or low phase of the core
  clock shorter than 500 ps. The duty-cycle distortion of the mux cells
  comes on top in every cycle, switch or not, and shortens the high phase
  in mode A by about 2.4 ps at the slow corner (see the verification
  document, section Rate-switch simulation).
* Once the new source is in use, the weights of the new mode's skew bank are
  loaded and the window is flushed. Groups taken before ``SWITCH_DONE`` is
  set are discarded.

The DDC first samples ``dout_valid`` high ``LATENCY`` + 3 cycles after the
converter drives the first valid group, counted as the latency is counted,
once that group and the three after it fill its filter span. Output
is therefore back within 64 cycles of the first edge of the new clock, as
the specification requires, when the converter's first valid group is taken
no later than 38 edges after the edge that sets ``SWITCH_DONE``
(11 + 38 + 15 = 64). Software that polls ``IRQ_STATUS`` back to back needs 9
to 26 edges for this in the rate-switch simulation.

Resets
------

While the core is in reset, ``adc_valid`` is ignored, ``dout_valid`` and
``dout_data`` are low, ``irq`` falls within four AHB clocks, and an AHB access
to a core register gets ERROR. ``ID`` and ``CORE_STATE`` still answer.

A reset of the AHB domain alone changes nothing in the core: the rate, the
skew banks, the weights and the sample stream go on. A core access that was in
flight when ``hresetn`` fell, or that was waiting in wait states for the
crossing, completes in the core, and its response is dropped. The waiting
access is kept with its address and data and starts when the crossing is
idle. Exactly one access is kept. When ``hresetn`` falls again before the
kept access has started, a core access then waiting behind it is dropped and
never reaches the core. An AHB read in the first cycle after ``hresetn``
rises is served normally, after the kept access if there is one.

A reset of the core alone brings the core back to mode A with every register
at its reset value. The twiddle table keeps its content, because SRAMs have
no reset.

Collisions
----------

======================================================  ==================================================
case                                                    outcome
======================================================  ==================================================
AHB write to a skew register in the cycle the loop      the AHB write wins; the loop's update of that
updates the same register                               channel is dropped
AHB write to a skew register while a load is pending    the load takes the bank as it is at the block
                                                        boundary, with the write in it
AHB read of an averager SRAM while the averager is in   the read waits until the pass ends, then returns
a pass                                                  the word as the pass left it
AHB access to ``TWIDDLE`` while ``LOOP_EN`` is set      ERROR, and a write is not done
``RATE_B`` written during a switch                      kept; when the switch ends, a second switch starts
                                                        if it differs from the rate then in use
clearing ``LOOP_EN`` while the chain is busy            the chain stops at once; the blocks in flight
                                                        are discarded without ``INTERRUPTED``, and a
                                                        weight load waiting for a block boundary is
                                                        made at once
``GAIN``, ``HOLD`` or ``MARGIN`` written while a set    the order is free, and the set's estimate uses
is in work                                              the old or the new value
two AHB accesses back to back                           served in order; the second waits for the first
======================================================  ==================================================
