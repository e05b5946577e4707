First synthesis
===============

The first full synthesis of ``tsc`` ran through ORFS with the settings of
``flow/config.mk`` (WC corner, LVT, RVT and SLVT, no stock adder map,
``-noabc``, hierarchy kept) on the RTL as the units landed, with three
terms. It gave 88,277 cells and 15,765 um2 with the SRAMs, against the
planned 50,000.

The excess is not in the correction filter. By module, from
``synth_stat.txt``:

==============================  =======
module                          cells
==============================  =======
averager                        13,113
weight calculation              7,296
filter lanes (4)                20,920
weight multipliers (12)         16,888
loop filter                     4,604
FFT with butterfly              10,711
spur search                     3,976
skew estimator                  3,809
output, window, registers       4,866
==============================  =======

The weight calculation was then rewritten around fewer multipliers (3,923
cells at three terms), and the filter lanes were rebuilt with a minimax
design and trimmed digits. The background engine (capture, FFT, averager,
spur search, estimator and loop filter) stays at about 45,000 cells whatever
``TERMS`` is, so the planned 50,000 cannot be reached by ``TERMS`` alone.

SLVT cells were 37% of the count, because the synthesis script may map any
cell to SLVT. That is over the 32% limit and stays open.
