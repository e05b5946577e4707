Averager
~~~~~~~~

The averager (``tsc_averager``) adds the bins of every FFT block of a set
into the three averager SRAMs. A set is ``BLOCKS`` blocks of one rate mode,
with 0 taken as 1 and values above 64 as 64. Its reference bin r is fixed
when the set starts (see Reference bin below). For every bin k from 0 to 511
it accumulates the power of X[k] and the tone-referenced product
X[k] conj(X[r]), or X[k] X[r] at the mirrored images of r.

==============  =======================================================================
SRAM            word m
==============  =======================================================================
``u_avg_pow``   power of bin 2m in bits 31:0 and of bin 2m+1 in bits 63:32, unsigned
``u_avg_even``  real part of bin 2m in bits 31:0, imaginary part in bits 63:32, signed
``u_avg_odd``   the same for bin 2m+1
==============  =======================================================================

Mirrored images
^^^^^^^^^^^^^^^

A skew pattern puts images of a tone at bin b at b + 256m for m = 1, 2, 3,
modulo 1024. With c = (b + 256m) mod 1024 the image is direct at bin c when
c < 512. Otherwise it lies at negative frequency, and bin 1024 - c holds its
conjugate, whose phase turns against the tone's. The averager therefore
takes X[k] X[r] at the mirrored bins 1024 - c and X[k] conj(X[r]) at every
other bin, so that the image products of every m add up from block to block
whatever the tone's phase.

=========  ======================  ======================
r          direct image            mirrored images
=========  ======================  ======================
100        356                     412, 156
300        44                      468, 212
r < 256    r + 256                 512 - r, 256 - r
r >= 256   r - 256                 512 - r, 768 - r
=========  ======================  ======================

Products and scaling
^^^^^^^^^^^^^^^^^^^^

Bins are 16-bit parts, and a block's bins are the windowed DFT times
2^-e for its exponent e. The power is re^2 + im^2, at most 2^31. For the
cross products the reference is cut to nine bits: with the smallest s for
which re[r] >> s and im[r] >> s both fit in nine signed bits, the averager
forms the products with those nine-bit parts and shifts the sums left by s.
The cut changes the reference by less than 1.1% in size and 0.011 rad in
phase, which scales and turns every estimate of the block by as much and
does not move the point where the images vanish. A sum that reaches 2^31
is saturated to the 32-bit range.

Each product is shifted right, with floor, by L + 2d before it is added.
L = ceil(log2(blocks)), from 0 for one block to 6 for 64, keeps a whole set
within the words: a power word holds at most 2^L terms of at most
2^(31 - L), and a complex word stays within -2^31 to 2^31 - 2^L. d is the
block's exponent below the set's scale E. The first block of a set writes
the words and sets E to its exponent. A block with e = E + 1 raises E, and
its pass shifts every old word right by 2 as it goes through. A block with
e > E + 1 starts a new set, which it opens. Block exponents of a steady
signal differ by at most one, so this happens only when the level jumps.

Sets
^^^^

A block whose ``fft_mode`` differs from the set's mode starts a new set.
``fft_stale`` is taken at ``fft_done`` and again in the cycle in which
``bins_released`` is high, because a load during the pass can still set it.
A stale block is not used, and it ends the set in progress: its tag means
that a weight load came after the block was captured, so every earlier
block of the set was captured under older weights too. After the last block
of a set ``set_done`` is high for one cycle, and the spur search and the
estimator take the set. The averager starts no block while they are busy,
so the set's words stay as they are until the estimate is made.

Pass timing
^^^^^^^^^^^

With ``fft_done`` in cycle 0 and the chain idle, the averager reads the
reference bin in cycle 3 and bins 0 to 511 in cycles 4 to 515. The
cycle counts below are for ``BIN_READ_LATENCY`` = 3 (a parameter of
``tsc_averager``) and were measured in simulation.

========================  ==================
event                     cycle
========================  ==================
``bins_released`` high    519
``set_done`` high         525 (last block)
``list_done`` high        1,041
``estimate_valid`` high   1,216, with ``MARGIN`` = 10
========================  ==================

Bin k's products reach the adders at step F + k of the pass, F =
``BIN_READ_LATENCY`` + 6. Every SRAM alternates a read of the old word and a
write of the new one: ``u_avg_even`` reads word m at step F + 2m - 2 and
writes it at F + 2m + 1, while ``u_avg_odd`` and ``u_avg_pow`` read at
F + 2m - 1 and write at F + 2m + 2. The first block of a set reads nothing.

Reference bin
~~~~~~~~~~~~~

The reference of a set is chosen when its first block starts:

1. With ``REF_MANUAL`` set, it is ``REF_BIN``.
2. Otherwise it is the entry that the estimator picked from the last list,
   if that list was made in the set's mode: the strongest entry that is not
   an image of a stronger tone, not in a guard band and not above the
   filter's band.
3. Otherwise, with no list of that mode, the set only builds the list and
   makes no estimate. The list is dropped by ``chain_abort`` and while
   ``LOOP_EN`` is clear, so without ``REF_MANUAL`` the first set after a
   switch always builds one.

A bin within two bins of a multiple of 128 (bin mod 128 of 126 to 2) is in a
guard band. Its images fall on itself or on each other, so the product with
its own image adds coherently and would drive the skew to the clamp. A bin
above the correction filter's band, ``BAND_PERCENT`` of ``tsc_coeff_pkg``
for the built ``TERMS`` times 512 / 100, is not eligible either. The filter
does not correct a tone there, so the loop would wind the skew up to the
clamp, and in the model a tone at bin 300 with three terms did exactly that.
The highest eligible bin is 112 with two terms, 204 with three and 409 with
four. A manual reference in a guard band or above the band, or a list with
no eligible entry, gives a set without an estimate that raises
``REF_LOST``. The skew then holds.

After the set, the estimate is rejected, ``REF_LOST`` is raised and the
skew holds unless both tests pass:

- the reference is a local peak: twice its power is at least the power of
  each neighbour. The factor of two lets a tone halfway between two bins
  pass from either of them, whose powers differ only by noise.
- P[r] x 512 > S x 2^``MARGIN``, where S is the sum of the power of every
  bin other than r - 2 to r + 2. This is the mean power outside the
  tone's main lobe, so that the default of 30 dB compares the tone with the
  floor and not with itself.

The next set chooses again from the newest list, so a lost tone is replaced
by the strongest remaining one, or the skew holds for as long as none is
found.

Spur search
~~~~~~~~~~~

After ``set_done`` the spur search (``tsc_spur_search``) reads ``u_avg_pow``
one word every two cycles and passes the power of bins 0 to 511 through a
three-bin window, one bin a clock. Bin k (1 to 510) is a local peak when
P[k] > P[k-1] and P[k] >= P[k+1], so a tone halfway between two equal bins
is taken once, at the lower one. A local peak goes into the list of eight
entries (bin and power), sorted by power, in one cycle: it is compared with
every entry at once and goes in front of the first weaker entry, behind
entries of equal power. A peak weaker than all eight is dropped. The list
is cleared at ``set_done`` and ends with ``list_done``, 516 cycles after
``set_done``. Along the way the unit forms S and takes P[r] and the peak
test of the set's reference. Entries that hold no peak read as zero in
``TONE_BIN`` and ``TONE_POW``.

Skew estimator
~~~~~~~~~~~~~~

Pairing
^^^^^^^

The estimator (``tsc_skew_estimator``) first flags images. Taking the
entries from the strongest, an entry j is an image when there is a stronger
entry i, not itself flagged, whose bin differs from b_j by 255 to 257 or
whose bin added to b_j lies within one of 256, 512 or 768. These are exactly
the image bins of the table above, widened by one bin for tones between
bins. An image is not
a tone and is never chosen as a reference. A real tone that happens to lie
on an image of a stronger one is flagged too. The pairing takes 28 cycles,
one pair a cycle, and then the reference for the next set is picked.

Estimate
^^^^^^^^

Channel k samples at n + e_k. For a tone A cos(wn + phi), with
E_m = (1/4) sum_k e_k exp(-j 2 pi mk / 4), the first-order error puts a
component j w E_m T at frequency w + m pi / 2, where T = (A/2) exp(j phi) is
the tone's own component. Averaged against the reference, a direct image
gives Z_m = j w E_m P and a mirrored one gives the conjugate of that, with
P the averaged power of the reference bin. The estimator takes Z_m as the
word at a direct image and its conjugate at a mirrored one. The common
delay E_0 cannot be seen and is left at zero, so

    e_k = Re( sum over m = 1..3 of E_m j^(mk) ),  E_m = -j Z_m / (w P)

With Z_m = a_m + j b_m and w = 2 pi r / 1024 this is a four-point inverse
DFT with coefficients 0 and +-1:

=======  =========================
channel  S_k = e_k w P
=======  =========================
0        b1 + b2 + b3
1        a1 - b2 - a3
2        -b1 + b2 - b3
3        -a1 - b2 + a3
=======  =========================

The estimate in units of 2^-20 sample is
e_k = trunc(S_k x 2^42 / (r x P x 25736)), where 25736 is 2 pi in units of
2^-12. It saturates at plus or minus 32767, which is when
``abs(S_k) >= 2^29`` or ``abs(S_k) x 2^27 >= r x P x 25736``. The bin r
stands for the tone's frequency, which for a tone at 100.3 reads the gain
0.3% high, and the loop takes that in its stride.

The arithmetic runs on one 58-bit adder. It shifts S by ``MARGIN`` for the
margin test, forms r x P and then r x P x 25736 by shift and add over the
bits of r and of 25736, sums the three image parts of each channel, and
divides by a non-restoring division of 15 steps. The whole estimate takes
165 + ``MARGIN`` cycles from ``list_done``, 15 fewer for each channel whose
estimate saturates. ``estimate_valid`` is high for one cycle
with ``estimate`` (channel k in bits 16k+15 to 16k) and ``estimate_mode``,
the set's mode. ``estimate`` holds until the estimator stores the next one.
``REF_USED`` takes the set's reference bin (0 when the list had no eligible
entry), and bit 31 is set when the estimate was made.

Loop filter
~~~~~~~~~~~

The loop filter (``tsc_loop_filter``) keeps the skew banks ``SKEW_A`` and
``SKEW_B``. An estimate is taken when ``LOOP_EN`` is set, ``HOLD`` is clear
and ``estimate_mode`` is the rate in use. Every channel then moves by the
rounded step (e_k + 2^GAIN) >> (GAIN + 1), mu = 2^-(GAIN+1), and is clamped
to plus or minus 31457, two cycles after ``estimate_valid``. ``HOLD``
freezes the banks but not the chain, so estimates and ``REF_USED`` still
come.

Any change of the bank in use, from an estimate, a register write or
``bank_load``, starts ``tsc_weight_calc`` on that bank, and a change during
the calculation, its last cycle included, starts it again when it ends. The
new weights are loaded with a one-cycle ``weight_load`` and a registered
``weight_data``:

- at the first ``block_start`` once they are ready, or as soon as they are
  ready when ``block_start`` came during the calculation
- as soon as they are ready after ``bank_load``, or after a register write
  while ``LOOP_EN`` is clear

``weight_data`` is also what ``WEIGHT`` reads. The capture unit marks every
block captured before a load reached the output as stale, the FFT marks the
blocks it holds, and the averager ends a set at a stale block, so an
estimate uses only blocks captured wholly after the weights in force
reached the output.

Gain range
^^^^^^^^^^

Because stale blocks are skipped, an estimate always sees the weights of
the previous update. The loop is then first order, e(i+1) = (1 - mu g) e(i),
with g the estimator's gain of about one, and settles without overshoot for
every mu up to 1/g. ``GAIN`` 0 to 7 gives mu = 1/2 to 1/256, and the model's
step with one block per estimate at ``GAIN`` = 0 settles within 2% in six
estimates with no overshoot beyond the noise of a one-block estimate (see
Model below). The reset value 2 (mu = 1/8) averages the noise of eight
estimates.

Host ports
~~~~~~~~~~

The loop filter answers a request seen in cycle t with ``host_ack`` in
cycle t + 1. The averager does the same for writes and errors, and answers
a read in cycle t + 2 once it can reach the SRAM.

=========================  ===========  ===================================================
``host_addr``              unit         word
=========================  ===========  ===================================================
j (0 to 511)               averager     power of bin j, read only
512 + 2m, 513 + 2m         averager     real and imaginary part of bin 2m, read only
1024 + 2m, 1025 + 2m       averager     real and imaginary part of bin 2m+1, read only
1536 and above             averager     ERROR
0 to 3                     loop filter  ``SKEW_A0`` to ``SKEW_A3``
4 to 7                     loop filter  ``SKEW_B0`` to ``SKEW_B3``
8 + 4t + k (8 to 23)       loop filter  ``WEIGHT`` t,k, read only, zero for t >= ``TERMS``
24 and above               loop filter  ERROR
=========================  ===========  ===================================================

Writes to read-only words are acknowledged and ignored. Skew and weight
reads return the 16-bit field with zeros above. A skew write is clamped to
plus or minus 31457, and a write to the bank of the mode in use loads
weights as described above.

==================================================  ================================================================
collision                                           outcome
==================================================  ================================================================
skew write in the cycle the loop updates the bank   the write wins in its channel, the loop updates the other three
skew write while a load is pending                  the weights are recomputed and the load carries the write
averager SRAM read during a pass                    acknowledged after the pass, with the word as the pass left it
averager SRAM read while the chain reads the SRAM   served in the next cycle that the spur search or estimator leaves free
==================================================  ================================================================

Abort
~~~~~

``chain_abort``, or ``LOOP_EN`` clear, stops the averager, the spur search
and the estimator at the next edge, and drops the set in progress, the
list's use as a reference and any estimate being made. ``chain_abort`` also
drops a pending or armed weight load, and the load after the ``bank_load``
of the switch takes its place. A load after ``bank_load`` is kept when
``bank_load`` comes with the abort or later. Clearing ``LOOP_EN`` makes a
pending or armed load at once, as soon as the weights are ready, so that the
weights in force are those of the skew bank of the mode in use. That load
sets ``LOAD_DONE`` and ``STATUS`` bit 3, as every load of the loop's own
does. ``busy`` of each unit is high while it holds a block, a set in
progress, a list being made, an estimate being made or a pending load, and
low from the cycle after the abort.

Signals between the loop units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These carry the set from one unit to the next in addition to the signals of
Background chain in Units and their connections.

=========================  ======================  ============================================================
from                       to                      signals
=========================  ======================  ============================================================
``tsc_averager``           spur search, estimator  ``set_mode``, ``set_ref_state[1:0]`` (0 none, 1 lost, 2 valid), ``set_ref_bin[8:0]``, held from the set's start
``tsc_spur_search``        ``tsc_averager``        ``pow_rd_en``, ``pow_rd_addr[7:0]`` in, ``pow_rd_data[63:0]`` one cycle later
``tsc_skew_estimator``     ``tsc_averager``        ``cpx_rd_en``, ``cpx_rd_bin[8:0]`` in, ``cpx_rd_data[63:0]`` one cycle later
``tsc_spur_search``        ``tsc_skew_estimator``  ``list_valid[7:0]``, ``list_bin[71:0]``, ``power_sum[40:0]``, ``ref_power[31:0]``, ``ref_peak``
``tsc_skew_estimator``     ``tsc_averager``        ``list_ready``, ``list_mode``, ``next_ref_found``, ``next_ref_bin[8:0]``
spur search, estimator     ``tsc_averager``        their ``busy``, as ``search_busy`` and ``estimator_busy``
=========================  ======================  ============================================================

Model
~~~~~

``model/tsc_model/loop.py`` is bit-exact to the four units on FFT bins. The
units were compared with it, word for word, over every averager SRAM word
after each block, the list, the estimates, ``REF_LOST``, ``REF_USED``, the
banks and every load, in runs of 75 blocks with three and with four terms
that cover stale blocks, exponent steps, manual references, references
above bin 256, saturation and clamps.

==============================  ==================================================================
name                            use
==============================  ==================================================================
``Averager``                    ``start_set(mode, blocks, ref)``, ``add_block(bins, exponent)``, words in ``power``, ``real``, ``imag``
``spur_search(power, ref)``     list, S, P[r] and the peak test of a finished set
``pair_tones``                  image flags of a list
``select_reference``            reference for the next set within the band limit, or None
``reference_limit(terms)``      highest reference bin for a number of terms
``estimate_skew``               the four estimates of a set
``LoopFilter``                  banks, ``integrate``, ``write``, ``load``
``BackgroundLoop``              the chain: ``block(bins, exponent, stale, mode)`` returns what the set produced
==============================  ==================================================================

``model/check_loop.py`` runs the loop closed with the converter sampling at
the skewed instants, the correction filter model with the weights of the
bank, and the FFT model, with ``TERMS`` of ``tsc_pkg``. It prints a line of
figures for each case and exits non-zero on a miss. Every case feeds only
blocks captured under the weights in force, which is what the stale rule
leaves the averager. The 12-bit floor is 74 dB below the tone, and tones
are 1 dB below full scale unless stated.

=========================  ====================================================  ===============================================
case                       set-up                                                pass when
=========================  ====================================================  ===============================================
``alternating_skew``       skews 0.01, -0.01, 0.01, -0.01, tone at bin 100.3,    the image at bin 412 is below the floor after
                           4 blocks per estimate, ``GAIN`` 0                     12 estimates
``zero_skew_fractions``    no skew, tones at bins 100, 100.25 and 100.5,         every estimate, as an image, is below the floor
                           3 estimates each
``step_largest_gain``      step of 0.01 on channels 0 and 2, 1 block per         no value above the goal by more than 2%, and
                           estimate, ``GAIN`` 0, 16 estimates                    the last within 2%
``two_tone_list``          tones at bins 100.5 and 300 (-25 dBc), skew held      one entry for each tone, and the first is the
                                                                                 reference
``tone_at_bin_128``        tone at bin 128, alternating skew                     bank holds, ``REF_LOST`` in 4 of 4 sets, and
                                                                                 no reference in a guard band
``reference_above_256``    tone at bin 300, skews 0.02, 0, -0.02, 0, with the    images at 44, 212 and 468 below the floor
                           four-term filter, whose band reaches bin 409
``reference_above_band``   the same skews, tone 75 bins above the band of        bank holds, ``REF_LOST`` in 3 of 3 sets
                           ``TERMS`` (bin 279 for three terms)
``reference_lost``         tone at bin 100.3 removed after 5 sets                bank holds, ``REF_LOST`` in 3 of 3 sets
=========================  ====================================================  ===============================================
