Capture
~~~~~~~

The capture unit (``tsc_capture``) takes a block of 256 consecutive valid
groups, 1,024 samples, and writes it into one of the two capture buffers
``u_cap0`` and ``u_cap1``. Word g of a buffer holds group g of the block,
with lane k (sample 4g+k) in bits 16k+15 to 16k, the same order as
``dout_data``. The source is the corrected output (``corr_valid``,
``corr_data``), or with ``capture_raw`` the input group (``raw_valid``,
``raw_data``). A raw 12-bit code c is stored as 16c, which is what the
corrected output carries with every weight zero.

Groups pass one input register before they are written. A group that is not
valid, or a change of ``capture_raw`` in the middle of a block, restarts the
block, and the next valid group becomes its group 0. Blocks go to the
buffers in turn, starting with ``u_cap0`` after reset or an abort. A buffer
is written only while it is free. It is full from the end of its block until
the FFT returns it with ``fft_take``, so the unit waits when the next buffer
is still full. While ``loop_enable`` is low nothing is captured.

=================  ===========================================================
signal             timing
=================  ===========================================================
``block_start``    high for one cycle, two cycles after the input cycle of group 0; every restart gives a new pulse
``block_ready``    high for one cycle, two cycles after the input cycle of group 255
``block_buffer``   buffer of the block, valid with ``block_ready`` and held
``block_stale``    stale tag, valid with ``block_ready`` and held
``block_mode``     ``mode`` in the cycle after the input cycle of group 0, valid with ``block_ready``
``busy``           a block is being written or a buffer is full
=================  ===========================================================

The loop filter loads its weights at ``block_start``. The FFT reads a full
buffer through the capture read port: ``cap_rd_en``, ``cap_rd_buffer`` and
``cap_rd_addr`` in one cycle give ``cap_rd_data`` in the next. The FFT reads
only a full buffer and the capture unit writes only a free one, so the two
never meet on a macro.

Stale blocks
~~~~~~~~~~~~

A weight loaded with ``weight_load`` high in cycle w reaches the output
registers at edge w + 1 + ``WEIGHT_TO_OUTPUT`` and ``corr_data`` one cycle
later. A group whose input cycle c satisfies
w <= c <= w + ``WEIGHT_TO_OUTPUT`` + 1 was therefore formed, at least in
part, before that load took effect. The capture unit counts these cycles
down after every load, and a block is stale when any of its groups falls in
such a window or a load comes in the cycle after its last group. The same
rule holds for raw capture.

A load can also come after a block is complete but before the averager has
used it. Every ``weight_load`` from ``block_ready`` until ``bins_released``
therefore marks stale every block that the FFT holds, waiting or in work.
``fft_stale`` can rise after ``fft_done``, so the averager must take it at the
end of its pass. Only blocks captured wholly after the weights in force
reached the output come out clean.

FFT
~~~

The FFT (``tsc_fft``) is an in-place radix-2 decimation-in-frequency FFT of
1,024 points in ten passes. Its two working banks ``u_fft0`` and ``u_fft1``
hold 512 words of two complex points, each a 32-bit word with the real part
in bits 15:0 and the imaginary part in bits 31:16. One butterfly unit with
one complex multiplier starts a butterfly every two cycles. The complex
multiplier is two real 17 x 16 multipliers, which take the products of the
real part in the first cycle and those of the imaginary part in the second.

The FFT starts a block one cycle after ``block_ready`` when it is idle, and
otherwise as soon as the bins of the previous block are released. Blocks
waiting for it are taken in the order in which they were captured. The first
pass reads the capture buffer, and ``fft_take`` returns the buffer at the end
of that pass. After the tenth pass ``fft_done`` is high for one cycle, and
``fft_exponent``, ``fft_stale`` and ``fft_mode`` are held until the next block
starts. ``fft_mode`` is the block's ``block_mode``. ``fft_done`` comes exactly
10,322 cycles after ``block_ready`` when the FFT was idle, which is ten passes
of 1,032 cycles and two cycles of start and finish.

Address mapping
^^^^^^^^^^^^^^^

Point P (0 to 1023) is held in word w = P / 2, in bits 31:0 for even P and
63:32 for odd P. The bank of word w is the parity (XOR of all nine bits) of
w, and its address in the bank is w / 2. Words 0 and 1, for example, are
address 0 of banks 0 and 1, and words 2 and 3 are address 1 of banks 1 and 0.

Pass p (0 to 9) pairs point P with P + 2^(9-p). The pass works through 256
groups of two butterflies. Group g reads a low word, which is g with a zero
inserted at bit 8 - p (at bit 0 in passes 8 and 9), and a high word, which
is the low word with that bit set. The two words differ in one bit, so they
are always in different banks. In passes 0 to 8 the two butterflies take
point j of the low word with point j of the high word (j = 0, 1), and in
pass 9 each word holds both points of one butterfly. Results are written
back to the words they came from. After the last pass bin k sits at point
P = bitrev(k), the ten address bits of k in reverse order.

Schedule and bank use
^^^^^^^^^^^^^^^^^^^^^

Each pass takes 1,032 cycles, counted from 0. Group g is read from both
banks in cycle 4g + 1 and written back to both banks in cycle 4g + 11,
so every bank is read in cycles 1 mod 4 and written in cycles 3 mod 4 and
never sees two accesses in one cycle. Butterfly b = 2g + j starts in
cycle 2b + 4 and its twiddle is read in cycle 2b + 3.

==========================  ==============  ==================================================
macro                       cycles          use
==========================  ==============  ==================================================
``u_fft0``, ``u_fft1``      1 mod 4         read of group (cycle - 1) / 4, passes 1 to 9
``u_fft0``, ``u_fft1``      3 mod 4         write of group (cycle - 11) / 4, every pass
``u_twiddle``               odd             W^e of butterfly (cycle - 3) / 2
``u_twiddle``               even            W^n of butterfly (cycle - 2) / 2, pass 0 only
``u_cap0`` or ``u_cap1``    1, 2 mod 8      capture words m and m + 128 for groups 2m and 2m + 1, pass 0
==========================  ==============  ==================================================

The write-back of the last group ends in cycle 1031, and the next pass reads
its first group in its cycle 1. A pass therefore never reads a word before
the previous pass has written it, and within a pass every word belongs to
one group only. The drain also lets the scaling decision see every result
of the pass.

Twiddles
^^^^^^^^

``u_twiddle`` holds a quarter wave. Entry i (0 to 255) is
round(32768 cos(2 pi i / 1024)) in bits 15:0 and round(32768 sin(2 pi i /
1024)) in bits 31:16. The value 32768 of cos(0) does not fit in 16 bits,
so software writes 32767 there, and the model's table does the same.

Butterfly b of pass p >= 1 uses W^e with e = (b x 2^p) mod 512, and pass 0
uses W^n and W^2n for n = b (W^2n taken mod 1024). From quadrant q (bits 9:8
of e) and entry i (bits 7:0), with c and s the two halves of entry i:

=========  ==============  ==============
q          real part       imaginary part
=========  ==============  ==============
0          c               -s
1          -s              -c
2          -c              s
3          s               c
=========  ==============  ==============

The unit swaps c and s for odd quadrants and carries the signs to the
adder, so no table entry is ever negated. Table entries are taken as signed
16-bit values.

Window and first pass
^^^^^^^^^^^^^^^^^^^^^

The Hann weight 0.5 - 0.5 cos(2 pi n / 1024) comes from the real part c of
W^n, which the first butterfly needs anyway. Samples x = x[n] and y = x[n +
512] have the weights 0.5 - 0.5c and 0.5 + 0.5c. With d = x - y and s = x + y
the windowed butterfly is X = (s - cd) / 2 and Y = (d - cs) W^n / 2. With t =
2 pi n / 1024, the products c^2 and c sin t that Y needs are (1 + cos 2t) / 2
and (sin 2t) / 2, the parts of W^2n. The first pass therefore needs only the
four products d Re(W^n), d Im(W^n), s Re(W^2n) and s Im(W^2n), which are
exactly the products that the two multipliers make in two cycles.

Arithmetic
^^^^^^^^^^

Every part is formed as an exact integer sum in units of 2^-18 of an output
LSB and rounded once, R(v) = v / 2^18 rounded to nearest with ties to even,
keeping the low 16 bits. With A = d Re(W^n), B = s Re(W^2n),
A' = d Im(W^n) and B' = s Im(W^2n) the first pass gives

    X = R(2^16 s - 2A) + j 0,    Y = R(2A - B - 2^15 s) + j R(2A' - B')

at point n and n + 512, which is the windowed butterfly halved. A later pass
with a and b the two points, d = a - b and W the twiddle gives

    X = R(g 2^15 (a + b)),    Y = R(g (dr Wr - di Wi)) + j R(g (dr Wi + di Wr))

with X taken part by part and g = 8, or g = 4 when the pass is halved.
Unhalved, X is a + b exactly. We round ties to even because rounding them up
biased every halved sum by a quarter LSB, and the bias added up in the bins
next to DC.

Block floating point
^^^^^^^^^^^^^^^^^^^^

The first pass is always halved, because the captured samples may reach full
scale. After every pass the unit checks every real and imaginary part that it
wrote. If any lies outside -8192 to 8191, the next pass is halved. The
exponent starts at 1 for the first pass and counts every halved pass, so
``fft_exponent`` is 1 to 10 and the bins are the DFT of the windowed block
times 2^-``fft_exponent``.

No part can leave 16 bits. The window weights of a pair sum to one, so the
first pass leaves magnitudes of at most 2^14 plus rounding. An unhalved pass
has parts of at most 8192 at its input, so its outputs have magnitudes of at
most 2 x 8192 x sqrt(2), about 23,200. A halved pass never raises the
largest magnitude by more than its rounding. This holds for any table whose
entries lie within plus or minus 32767.

Bin read port
^^^^^^^^^^^^^

From ``fft_done`` until ``bins_released`` the averager reads bins in any
order, one a cycle. With ``bin_rd_en`` and ``bin_rd_index`` = k in cycle t,
bin k appears on ``bin_rd_data`` in cycle t + ``BIN_READ_LATENCY``, where
``BIN_READ_LATENCY`` = 3, and stays until the next read returns. The real
part is in bits 15:0 and the imaginary part in bits 31:16. The next block
starts only after ``bins_released``. ``busy`` is high from the start of a
block to ``bins_released``.

Abort
~~~~~

A ``chain_abort`` pulse, or ``loop_enable`` low, stops both units at once. At
the next edge the capture unit drops the block being written and frees both
buffers, and the FFT drops the block it works on, the blocks waiting for it
and the bins it holds. A dropped block gives no ``fft_done``, and both
``busy`` outputs are low from the next cycle. The units take up work again
when ``loop_enable`` is high, the capture unit with ``u_cap0``. Flagging an
interrupted block is left to the register file, which sees ``busy``.

Twiddle table access
~~~~~~~~~~~~~~~~~~~~

``tsc_fft`` serves the twiddle words at ``host_addr`` 0 to 255 over its host
port. A request seen in cycle t is acknowledged in cycle t + 2, with the word
read on ``host_rdata``. A request while ``loop_enable`` is high, or to an
address above 255, is acknowledged with ``host_error`` and a write is not
done. Because the FFT runs only while ``loop_enable`` is high, the host and
the FFT never share the macro. A write takes ``host_wdata`` directly, which
the register file holds until ``host_ack``. The table keeps its content across
a core reset, and software must write it before it sets ``LOOP_EN``.
