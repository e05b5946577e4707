RTL freeze
==========

The RTL is frozen at commit ``ca551ed``. Its last change was commit
``1871862``, which split the averager's product sums over two stages after
placement showed five endpoints 4.8 ps short in mode A. Every later change is
to the flow, the constraints' driver guard for timing views, the testbench
and the documents. From here on a change to the RTL comes as an ECO.

The frozen RTL synthesises to 65,810 cells. With it the outline is frozen:

==================  ====================  ==========
item                size (um)             area (um2)
==================  ====================  ==========
die                 217.944 x 136.080     29,658
core                213.624 x 131.760     28,147
keep-out            54.486 x 45.360       2,471
==================  ====================  ==========

The die is 1.602 times as wide as tall. At the floorplan the cells after scan
replacement and the SRAMs take 52.6% of the core less the keep-out. The
outline joins the locked limits as a goal: die width 217.944 um, height
136.080 um, area 29,658 um2.
