Edge 0 is the edge at which the port registers take group g. The last group
of its span, g+3, arrives at edge 3, and everything after that is fixed
pipeline. ``LATENCY`` in ``tsc_coeff_pkg`` is 12 for every ``TERMS``.

=====  ================================================================
edge   registered at this edge for output group g
=====  ================================================================
0      port registers take group g (``tsc_input``)
1      g in window position 1, also ``raw_data``
3      port registers take g+3, the span is complete
4      span valid of g; half-band stage 1: pre-add, digit rows, two
       carry-save trees, four vectors (u of group g+1, one per lane)
5      half-band stage 2: final add, u; g now sits at window position 5
6      term stage 1: x pairs of g from the window, u pairs from all
       lanes, digit rows, two carry-save trees, four vectors per term
7      term stage 2: final add and shift, term outputs z_t
8      multiplier stage 1: partial products reduced to two vectors
9      multiplier stage 2: final add, products p_t
10     output stage 1: sum with the centre sample and rounding constant
11     output stage 2: saturation and valid gating; ``dout_*`` launched
12     DDC captures group g; ``corr_*`` launched
=====  ================================================================

The testbench drives group g in the cycle that ends at edge 0 and samples
its result in the cycle that ends at edge 12, twelve cycles later. Edge 13
is spare, for a wire pipeline stage if placed timing asks for one.

Structure of the correction
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every output is the centre sample plus one weighted subfilter output per
term. The weights come from the mean-free skews e_k, that is the skew
registers minus their mean, because a delay common to all four channels is
no mismatch and correcting it would only shift the output. With all skews
equal, every weight is zero and the output is the input times 16.

====  ==================================  ==============
term  weight w_t[k]                       subfilter
====  ==================================  ==============
1     e_k                                 antisymmetric
2     e_k squared                         symmetric
3     e_k times e_(k+2)                   symmetric
4     e_k times (e_(k+1) - e_(k+3))       antisymmetric
====  ==================================  ==============

Term 4 folds the reversed pair of the reference design into one term. The
second-order error for channel k holds the products e_k e_(k+1) and
e_k e_(k+3), whose subfilters are each other's reverse. Their symmetric half
multiplies e_k (e_(k+1) + e_(k+3)), which for mean-free skews equals
-e_k^2 - e_k e_(k+2) and is absorbed by terms 2 and 3. The antisymmetric half
is term 4. Without it the error stays near -49 dB at 0.8 of Nyquist whatever
the subfilters, which is why the band depends on ``TERMS``:

=====  ==========  =========================  ================  ================
TERMS  band        structure                  worst in band     at 0.8 Nyquist
=====  ==========  =========================  ================  ================
2      0.22 Nyq.   x taps to +-8              -77.8 dB          -19.5 dB
3      0.40 Nyq.   x taps to +-8              -75.5 dB          -19.5 dB
4      0.80 Nyq.   half-band, x to +-6, u     -75.6 dB          -75.6 dB
=====  ==========  =========================  ================  ================

The figures are the largest spur (or in-band error) relative to a full-scale
sine, over mean-free skews within +-0.03 sample and over the band, as
``model/check_filter.py`` prints them. Each ``TERMS`` value has its own
coefficient table in ``tsc_coeff_pkg``. Above its band a table no longer
corrects: without correction a 0.03 sample skew gives about -22 dB at 0.8 of
Nyquist, so the TERMS 2 and 3 tables make the out-of-band images a little
worse, not better. The specification's 0.8 of Nyquist therefore needs
``TERMS`` = 4. For TERMS 2 and 3 the best designs at their bands use no u
taps, so the half-band stage is absent there and the x taps reach further.

For ``TERMS`` = 4 the structure is the reference's two-rate one. The
half-band stage of lane k forms the midpoint u(n), an estimate of the signal
at n + 1/2, from eight symmetric pairs x(n-i) + x(n+1+i). Each term then adds
x pairs x(n+o) +- x(n-o) for o up to 6 and u pairs u(n+m) +- u(n-m-1) for m
up to 3, with the sign of the term's symmetry. The half-band path reaches
x(n+11), so a span is three groups on either side of the output group. The
same span, ``SPAN_GROUPS`` = 3, holds for every ``TERMS``.

Coefficient design
^^^^^^^^^^^^^^^^^^

``model/design_filter.py`` designs the tables and writes the package. For a
tone at frequency w and skews e, the error of output phase k is linear in the
taps, and its four-point DFT over k gives the in-band error and the three
image spurs. The design minimises the largest of these over 38 mean-free
skew sets (the corners, edges and random points of the +-0.03 range) and 50
frequencies in the band, by weighted least squares driven to minimax with
Lawson's iteration. The ``TERMS`` = 4 half-band is designed first as a
minimax midpoint interpolator up to 0.85 of Nyquist and quantised, and the
term taps are designed around it.

The taps are then quantised one at a time to canonical signed digits (at
most three nonzero digits, 10 fraction bits for term 1 and 7 for the others),
largest influence first, with the remaining taps re-optimised after each
step. A trimming pass finally removes the lowest digit of any tap where the
error stays below -75.5 dB, which leaves 33, 53 and 108 digits per lane for
TERMS 2, 3 and 4 (22 of them in the half-band).

Arithmetic
^^^^^^^^^^

Every product by a constant is a set of digit rows, one per nonzero digit,
each a shifted pair. Each sum has a truncation level L: a row whose weight
falls below 2^L is floored there, so it contributes floor(p / 2^(L-s)) for a
positive digit and floor((-p - 1) / 2^(L-s)) for a negative one, where p is
the pair and s the digit's shift. Rows at or above the level are exact. The
sum of the rows plus the sum's offset is then floored by a further shift to
the output width. The offset holds the rounding constant of that shift and
half the number of floored rows, which cancels their mean error. L, the
offsets and the shifts are in the package; the bit-accurate model applies
the same rules, and it is the reference for the last bit.

The formats below are those of the ``TERMS`` = 4 table, with LSBs in units
of the input LSB. The other tables use the same widths for x, z, the weights
and the products, and their own levels and shifts from the package.

===========  ====  =======  ==================================================
value        bits  LSB      how it is formed
===========  ====  =======  ==================================================
x            12    1        port sample, zero when the group is invalid
x pair       13    1        x(n+o) + x(n-o), or the difference
u            14    1        half-band rows (taps in 2^-11) floored at 2^-2,
                            sum plus offset floored by 4
u pair       15    1        u(n+m) + u(n-m-1), or the difference
z_1          14    4        term 1 rows (taps in 2^-10) floored at 1
z_2          12    32       term 2 rows (taps in 2^-7) floored at 8
z_3          12    8        term 3 rows floored at 2
z_4          12    32       term 4 rows floored at 8
w_1 used     14    2^-17    weight bits 15:2
w_2..4 used  12    2^-19    weight bits 15:4 (sample squared)
p_t          21    2^-8     floor(z_t w_t / 2^P_SHIFT), P_SHIFT 7, 6, 8, 6
sum          23    2^-8     x 2^8 + sum of p_t + 8
dout         16    2^-4     sum floored by 16, saturated to -32768..32767
===========  ====  =======  ==================================================

The term output widths are set so that no input can overflow them, from the
sum of the tap magnitudes times full scale. The products are sized for any
16-bit weight, not only for those that ``tsc_weight_calc`` produces, so only
the final saturation ever clips. The centre sample enters at 2^8, so with
all weights zero the output is exactly the input times 16.

Weights
^^^^^^^

``weight_data`` carries term t of channel k at bits (4t+k)*16. The weights
are signed 16-bit numbers:

====  =========================  ======================  =====================
term  value                      LSB                     range from the skews
====  =========================  ======================  =====================
1     c_k / 8                    2^-19 sample            +-23593
2     a_k a_k / 128              2^-23 sample squared    0 to 16997
3     a_k a_(k+2) / 128          2^-23 sample squared    +-7549
4     a_k b_k / 128              2^-23 sample squared    +-15098
====  =========================  ======================  =====================

Here s_k are the skew registers clamped to +-31457 (LSB 2^-20 sample),
c_k = 4 s_k - (s_0 + s_1 + s_2 + s_3) is the mean-free skew in 2^-22 sample,
a_k = floor(c_k / 128) and b_k = floor((s_(k+1) - s_(k+3)) / 32), both in
2^-15 sample. Every division is a floor, and the products of terms 2 to 4 are
rounded (64 is added before the division by 128). The general multipliers
use the upper 14 bits of the term 1 weight and the upper 12 bits of the
others.

``tsc_weight_calc`` computes these from a skew bank. It takes the skews at
the edge where ``start`` is high, writes the term 1 weights one edge later,
and forms the products in two 12-bit multipliers, two products per cycle.
``done`` is high for one cycle at edge start+4, start+5 or start+7 for TERMS
2, 3 and 4, and the weights hold until the next ``start``. A ``start`` during
a calculation restarts it.

A ``weight_load`` high at edge L loads ``weight_data`` into the local
register beside every general multiplier. Output groups launched from edge
L + ``WEIGHT_TO_OUTPUT`` = L + 4 on use the new weights, which is every group
whose port-register edge is L - 7 or later.

Gaps, flush and output enable
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A group whose ``adc_valid`` was low enters the window as zeros with its
valid bit clear. Output group g is valid only when groups g-3 to g+3 were all
valid and no ``flush`` was sampled at edges g-3 to g+3. A ``flush`` high at
edge F thus clears every group taken at or before F from any span that is
not yet complete, including the group taken at edge F itself. ``dout_valid``
is the span valid of the group and ``output_enable`` sampled at edge 11, and
``dout_data`` is zero whenever ``dout_valid`` is low.

``corr_valid`` and ``corr_data`` repeat ``dout_valid`` and ``dout_data`` one
cycle later, from registers of their own. ``raw_valid`` and ``raw_data``
carry the group taken at edge 0 from edge 1 on, zeroed when it was invalid,
with ``raw_valid`` cleared by a ``flush`` at edge 0 or 1.
