Jena-TSC specification
======================

Jena-TSC is the timing-skew correction and calibration back end of a
four-channel, 4 GS/s time-interleaved ADC. Every core clock it takes four
12-bit samples, one from each sub-ADC, and returns four corrected 16-bit
samples after a fixed latency. A background loop captures the corrected
output, transforms it, finds the strongest tones and their interleaving
images, and updates the per-channel skew values that the correction filter
uses. A 32-bit AHB-Lite slave on the fabric clock configures the block and
reads its results.

The block is one flat level, ``tsc``, in ASAP7 with eight SRAM macros, and
its released layout has 69,065 placed standard cells. It closes at 1.0 GHz
from ``clk_a`` and at 750 MHz from ``clk_b`` on one layout and one clock
tree. The port list, the register map and every behaviour that a testbench
checks are in the interface specification, sections Ports and Registers.
The correction filter follows the paper on two-rate based multivariate
polynomial impulse response reconstructors, Sections III and IV.

Correction path
---------------

Sample n of the interleaved stream belongs to channel k = n mod 4. Lane k of
the group (bits 12k+11 to 12k of ``adc_data``) is sample 4g+k of group g, so
lane 0 is the oldest. The filter forms, for every output sample,

    y(n) = x(n) + sum over t of w_t[k] * (g_t * x)(n)

Each g_t is a fixed-coefficient subfilter that is the same for all channels.
With four terms it follows Section IV of the paper: a half-band polyphase
pair, shared by all terms and lanes, interpolates the midpoint u(n), an
estimate of the signal at n + 1/2, and each term subfilter is a short filter
over x and u. With two or three terms the best designs at their bands need no
midpoints, so the half-band stage is left out and the x taps reach further.
The constant products are canonical signed digit shift-add trees with
symmetric pre-adders. Coefficients are designed offline by the reference
model and reach the RTL as the generated package ``tsc_coeff_pkg``.

The weights are polynomials in the mean-free skews e_k (the skew values less
their mean), in the paper's order of contribution:

====  ==================================  ==============
term  weight w_t[k]                       subfilter
====  ==================================  ==============
1     e_k                                 antisymmetric
2     e_k squared                         symmetric
3     e_k times e_(k+2)                   symmetric
4     e_k times (e_(k+1) - e_(k+3))       antisymmetric
====  ==================================  ==============

Skew values are signed fractions of a sample period with 20 fractional bits
in 16-bit registers, clamped to plus or minus 0.03 (31,457 LSB). A positive
e_k means that channel k samples late. The filter's design target is a
reconstruction error below the 12-bit quantisation floor (74 dB below a full
scale sine) over that range, within a band that grows with the number of
terms: 0.22 of Nyquist with two, 0.40 with three and 0.80 with four.

``TERMS`` in ``tsc_pkg`` sets how many terms are built (2 to 4), and it is
set to come nearest the first estimate of 50,000 placed cells. Full
syntheses gave 66,205 cells with two terms and 75,014 with three, so
``TERMS`` is 2 and the correction band is 0.22 of Nyquist (440 MHz in mode A,
330 MHz in mode B). The background loop takes no reference tone above that
band. Throughput is four samples per clock for every value.

Planned size
~~~~~~~~~~~~

The first estimate scaled with the terms of the correction path, but the
background engine does not depend on ``TERMS`` and is about 41,000 cells on
its own. The planned size is therefore taken by unit from the synthesis of
the frozen RTL with ``TERMS`` = 2 (run record Size by unit), and it replaces
the first estimate.

==============================================  ======================================  ======
unit                                            instances                               cells
==============================================  ======================================  ======
correction path                                 ``u_correction``                        21,832
capture                                         ``u_capture``                           654
FFT                                             ``u_fft``                               10,714
averager                                        ``u_averager``                          13,646
spur search                                     ``u_spur_search``                       4,235
skew estimator                                  ``u_skew_estimator``                    3,707
loop filter and weight calculation              ``u_loop_filter``                       8,377
registers, AHB slave and crossing               ``u_regs``, ``u_ahb_slave``, ``u_cdc``  2,509
clock mux, switch control, reset synchronisers  the rest                                136
total at synthesis                                                                      65,810
==============================================  ======================================  ======

Placement adds port and tree buffers and the hold buffers of three modes,
and removes the combinational cells that drive nothing. In the clean
sign-off run that came to 69,528 placed cells, so the plan is about 66,000
cells at synthesis and about 70,000 placed.

Gaps in ``adc_valid``
~~~~~~~~~~~~~~~~~~~~~

A gap is elapsed sample time. The window advances every clock, and a group
captured with ``adc_valid`` low enters it as zeros with its valid bit clear.
An output group g is marked valid only when groups g-3 to g+3, its own and
every group in its filter span, were valid and not flushed, so a valid output
is always a fully corrected one. Around a gap the output therefore drops ``dout_valid`` for the span of
the filter, and the last groups before a pause leave with ``dout_valid`` low.
``dout_data`` is zero whenever ``dout_valid`` is low. A capture block that
meets an invalid group is restarted.

Latency
~~~~~~~

Latency is counted in core clock edges from the edge at which the input
registers capture group g to the edge at which the DDC captures the
corrected group g. The output registers launch group g at edge 12 at the
latest, so the DDC captures it at edge 13 at the latest. Nothing stalls the
correction path, so the latency is the same in both rate modes and never
changes with traffic. The table below is derived from the filter spans in
the filter arithmetic.

.. include:: spec_filter.rst

Background loop
---------------

.. include:: spec_capture_fft.rst

.. include:: spec_loop.rst

Memories
--------

Every SRAM is single-port and sits behind a wrapper (``tsc_sram_256x64``,
``tsc_sram_256x32``). Read data is valid in the cycle after a read with
``ce_in``, and no write relies on the kit model's OR of old and new data:
every word is written whole. The Liberty of both macros is typical only, so
the timer derates them by 10%.

==========================  ================  ====================================
instance                    macro             use
==========================  ================  ====================================
``u_cap0``, ``u_cap1``      fakeram_256x64    capture ping-pong, four 16-bit samples a word
``u_fft0``, ``u_fft1``      fakeram_256x64    FFT working banks, two complex points a word
``u_twiddle``               fakeram7_256x32   quarter-wave twiddle table
``u_avg_pow``               fakeram_256x64    power bins, two 32-bit bins a word
``u_avg_even``              fakeram_256x64    tone-referenced even bins, one complex bin a word
``u_avg_odd``               fakeram_256x64    tone-referenced odd bins, one complex bin a word
==========================  ================  ====================================

Clocks and modes
----------------

.. include:: spec_clocking.rst

Resets
------

Every flip-flop outside the reset synchronisers has a synchronous reset,
because ASAP7's scan flip-flops have no asynchronous one. The core clock
therefore runs during reset. The reset synchronisers, the treatment of
``hresetn`` and the minimum reset pulse are given under Clocks and modes, and
what each domain sees while the other is in reset is stated in the interface
specification, section Resets.

Scan
----

Eight chains: ``scan_in[6:0]`` to ``scan_out[6:0]`` carry the core domain,
balanced in length, and chain 7 carries the AHB domain. Flip-flops are
swapped for SDFH cells by our own script after the floorplan and stitched by
location after global placement. No chain crosses between clock trees, and
none ends on a synchroniser's first stage. The flip-flops of the clock mux and
of the reset synchronisers stay off the chains. ASAP7's SDFH cell has only an
inverted output, so every chain inverts at each stage, and the scan flush
test allows for it.

Units and their connections
---------------------------

Every unit below is one module in one file under ``rtl/``. All core-domain
units run on ``clk`` (the core clock) with ``rst``, the synchronous,
active-high core reset from the core reset synchroniser. Widths come from
``tsc_pkg``.

============================  ==================================================
module                        job
============================  ==================================================
``tsc``                       top: ports, clocking, resets and the units below
``tsc_correction``            the correction path, holding the five units below
``tsc_input``                 port registers, valid qualification, flush
``tsc_window``                lookahead window of sample groups
``tsc_filter_lane`` (4)       half-band stage and term subfilters of one output phase
``tsc_weight_mult`` (4 x T)   general multiplier of a term output by its weight
``tsc_output``                term sum, centre sample, rounding, saturation, port registers
``tsc_capture``               1,024-sample blocks into ``u_cap0`` and ``u_cap1``
``tsc_fft``                   windowed in-place radix-2 FFT in ``u_fft0``, ``u_fft1``, ``u_twiddle``
``tsc_averager``              power and tone-referenced bins in the three averager SRAMs
``tsc_spur_search``           sorted list of the eight strongest local peaks
``tsc_skew_estimator``        tone and image pairing, per-channel skew
``tsc_loop_filter``           integration, clamp, one skew bank per rate mode, weights
``tsc_weight_calc``           weights from the four skew values of a bank
``tsc_switch_ctrl``           rate-switch sequence in the core domain
``tsc_ahb_slave``             AHB-Lite slave on the AHB clock
``tsc_regs``                  core-domain register file and host accesses to units
``tsc_cdc``                   request-acknowledge crossing between the AHB clock and the core clock
``tsc_clock_mux``             glitch-free source mux and the two scan clock muxes
``tsc_reset_sync``            reset synchroniser
``tsc_sram_256x64``           wrapper of fakeram_256x64
``tsc_sram_256x32``           wrapper of fakeram7_256x32
``tsc_clock_gate``            wrapper of the kit ICG
``tsc_sync``                  two-flop synchroniser of one level signal
============================  ==================================================

Correction path to the rest
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ==================================================
signal                 dir    meaning
=====================  =====  ==================================================
``flush``              in     clears the valid bits of the input register and window
``output_enable``      in     when low, ``dout_valid`` is forced low
``weight_load``        in     one-cycle pulse: the local weight registers take ``weight_data``
``weight_data``        in     TERMS x 4 signed 16-bit weights, term t channel k at bits (4t+k)*16
``corr_valid``         out    corrected group for the capture unit, one cycle behind ``dout_valid``
``corr_data[63:0]``    out    corrected group, lane order as ``dout_data``
``raw_valid``          out    input group for open-loop capture
``raw_data[47:0]``     out    input group, lane order as ``adc_data``
=====================  =====  ==================================================

A weight loaded by ``weight_load`` at edge L affects every output group that
the output registers launch from edge L + ``WEIGHT_TO_OUTPUT`` on, a constant
of ``tsc_coeff_pkg``. The capture unit uses it to mark blocks stale.

Background chain
~~~~~~~~~~~~~~~~

The units pass a block along by one-cycle pulses, and each carries the
block's tags: ``stale`` (captured partly under older weights, or in a set
interrupted by a switch) and ``mode`` (the rate mode it was captured in).

========================  ==============================  ============================================================
from                      to                              signals
========================  ==============================  ============================================================
``tsc_capture``           ``tsc_fft``                     ``block_ready``, ``block_buffer``, ``block_stale``, ``block_mode``; ``fft_take`` back when the FFT has read the buffer
``tsc_capture``           ``tsc_fft``                     capture read port: ``cap_rd_en``, ``cap_rd_buffer``, ``cap_rd_addr[7:0]`` in, ``cap_rd_data[63:0]`` out one cycle later
``tsc_capture``           ``tsc_loop_filter``             ``block_start``, the capture block boundary at which weights are loaded
``tsc_fft``               ``tsc_averager``                ``fft_done``, ``fft_exponent[3:0]``, ``fft_stale``, ``fft_mode``; ``bins_released`` back when the averager has read every bin it needs
``tsc_fft``               ``tsc_averager``                bin read port: ``bin_rd_en``, ``bin_rd_index[9:0]`` in, ``bin_rd_data[31:0]`` (imaginary part in the upper half) out ``BIN_READ_LATENCY`` (3) cycles later, one read a clock in any order
``tsc_averager``          ``tsc_spur_search``             ``set_done``, and read access to the power SRAM
``tsc_spur_search``       ``tsc_skew_estimator``          ``list_done`` and the sorted list (bin and power of eight entries)
``tsc_skew_estimator``    ``tsc_loop_filter``             ``estimate_valid``, ``estimate[4][15:0]``, ``estimate_mode``
``tsc_loop_filter``       ``tsc_correction``              ``weight_load``, ``weight_data``
``tsc_loop_filter``       ``tsc_capture``, ``tsc_fft``    ``weight_load``, which marks blocks captured under older weights stale
``tsc_switch_ctrl``       every chain unit                ``chain_abort``: a one-cycle pulse that discards every block in flight and any pending load
every chain unit          ``tsc_regs``                    ``busy``: the unit holds a block or a pending load, so an abort interrupts it
========================  ==============================  ============================================================

The signals between the averager, spur search, estimator and loop filter
are tabled with those units below.

Host port
~~~~~~~~~

``tsc_regs`` reaches the SRAMs and the skew banks of a unit over a host port
of the same shape in every unit. A request is held until it is acknowledged.

=====================  =====  =============================================
signal                 dir    meaning
=====================  =====  =============================================
``host_req``           in     request, held until ``host_ack``
``host_write``         in     write when high, read when low
``host_addr[10:0]``    in     32-bit word address within the unit's window
``host_wdata[31:0]``   in     write data
``host_ack``           out    one-cycle pulse that ends the request
``host_error``         out    with ``host_ack``: the access is refused
``host_rdata[31:0]``   out    read data, valid with ``host_ack``
=====================  =====  =============================================

Units with a host port: ``tsc_fft`` (twiddle table), ``tsc_averager`` (the
three averager SRAMs) and ``tsc_loop_filter`` (skew banks and weights in
force). When and how each serves a request is in the interface
specification, section Collisions.

Physical design
---------------

.. include:: spec_physical.rst
