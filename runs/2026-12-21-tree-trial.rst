Clock tree trial
================

The plan review (R6) asked for a tree trial on the first placed netlist
before the floorplan is frozen. The trial ran on the placed three-term
netlist of 88,277 cells, with the stock tree builder, SLVT buffers and the
clock wires estimated on M5, and was measured by
``scripts/check_clock_tree.tcl`` over every flip-flop and SRAM clock pin in
each rate mode at SS:

The check failed in both rate modes, with an insertion delay of 473 ps
against 350 ps and a skew of 97 ps against 80 ps; the per-mode report was
not kept.

Both figures miss, as the review predicted for a stock tree (410 to 470 ps).
The trial had no trunk of our own from the mux to the core centre, which is
what the plan counts on to bring the tree to about 210 ps below the mux
path. The check itself was seen to fail on a database with no tree ("no tree
is built"). The trial database was a scratch run and is not kept; the next
attempt builds our own trunk and hangs the SRAM clock pins on the register
tree.
