Choice of TERMS
===============

``TERMS`` sets how many polynomial terms each output gets, and the
specification sets it to come nearest 50,000 placed cells. Two full
syntheses of the same RTL (commit ``222db0b``, ``flow/config.mk``, four
threads each) gave:

=====  =======  ================  ==========================
TERMS  cells    SLVT cells        band at the 12-bit floor
=====  =======  ================  ==========================
2      66,205   20,905 (31.6%)    0.22 of Nyquist
3      75,014   25,283 (33.7%)    0.40 of Nyquist
4      91,500   not synthesised   0.80 of Nyquist
=====  =======  ================  ==========================

The band figures are the worst reconstruction error in band from
``model/check_filter.py``, over skews of plus and minus 0.03 of a sample
period. Four terms were not synthesised in full; the figure adds the
difference of the correction path's own trial syntheses (43,315 against
26,778 cells) to the three-term count.

``TERMS`` is now 2, the value nearest 50,000. The cost is the band: the
correction meets the 12-bit floor only up to 0.22 of Nyquist (440 MHz in mode
A), and the loop takes no reference tone above bin 112. The three-term design
would reach 0.40, and only four terms reach 0.8. The count is still 16,000
over the plan because of the background engine, which is listed as open.

After the change all twelve bench runs and every case of
``model/check_loop.py`` pass. The mode-B switch tone of the bench was moved
from bin 140 to bin 107, inside the new band.

Later the three copies of the carry-save tree became one shared module. With
every module kept, that cost 7,700 cells (73,089), because the multipliers'
constant rows entered the tree as inputs and each kept a full adder.
``SYNTH_OPT_HIER`` lets Yosys carry constants across module boundaries, and
the same RTL then gave 65,397 cells, 19,736 of them SLVT (30.2%).
