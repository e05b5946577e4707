First run of the mended RTL
===========================

This run built the design with the loop filter and AHB slave of commit
``e6e300d`` and the abstract of ``2849b2d``, in ``build/flow`` of the working
tree, on eight threads, from synthesis to the hand-off views in one
``make views`` (03:55 to 05:21). Sign-off then ran on it with the testbench
of ``34c2073`` (``signoff run signoff/tsc.toml -D flow=build/flow -j 6``). It
is the first layout since release 1.0, so every stage ran again.

.. code-block:: text

   FAIL  clocks       18 of 21 items passed, 919 s
   FAIL  drc          3 of 4 items passed, 1184 s
   SIGNOFF FAIL tsc (not signed off): 27 passed; failed: drc, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, the bench with the new checks included (bench
18 of 18, gatesim 24 of 24, mutants 29 of 30 and 18 of 20).

Clock slew in the AHB domain
----------------------------

.. code-block:: text

   slew/func_a/TT  92.777 ps (at most 60), u_ahb_slave/kept_wdata[5]$_DFFE_PP_/CLK; 41 of 5700 pins over

The 41 pins hang on three leaf buffers of the AHB tree, all three at
y = 84 to 90 um, below the SRAM row, while their flops sit at y = 120 to
133 um in the channel between two SRAMs. The tree builder had placed the
buffers at H-tree points on the SRAMs, and legalisation pushed them to the
nearest free rows, up to 56 um from the flops. The 46 flops that keep a core
access across ``hresetn`` joined that channel, so the AHB domain now has 146
flops. Release 1.0's slew check had passed.

The fix moves every AHB tree buffer below the root to the middle of its
loads, leaves first, right after the tree is built (``flow/cts.tcl``). We
tried it on this run's tree database with placement parasitics at TT:

=================================  ============  ============
leaf buffer                        before        after
=================================  ============  ============
``clkbuf_4_15__f_ahb_clk`` output  84.8 ps       15.9 ps
``clkbuf_4_14__f_ahb_clk`` output  67.0 ps       37.5 ps
``clkbuf_4_13__f_ahb_clk`` output  60.8 ps       39.1 ps
worst leaf output                  84.8 ps       39.1 ps
=================================  ============  ============

The extracted slew of this run was 9% above the placement estimate
(92.8 against 84.8 ps).

Trunk width on M4
-----------------

.. code-block:: text

   rule/M4.W.3  2 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (115.80, 60.49) in tsc, (116.24, 60.49) in tsc; stock blocks have none

The markers are the two ends of a short M4 piece of the clock trunk at the
core centre (the trunk ends at 116.1, 60.4 um). The trunk's non-default rule
gave it twice the minimum width on M4 to M7, and the kit's deck bars even
multiples of the minimum width on those layers (W.3). Release 1.0 had the
same rule, and its drc check, which reads 62 of the die's 308 windows,
reported no W.3 marker. We did not run the deck over the whole of release
1.0's GDS. The trunk now takes three times the width, with double spacing as
before.

Figures
-------

==============================  ===========================
figure                          this run
==============================  ===========================
setup at SS, func_a             +25.7 ps
setup at SS, func_b / shift     +349.0 / +335.8 ps
hold at FF, func_a / shift      +8.6 / +8.4 ps
static drop                     2.17% (15.2 mV)
power                           94.5 mW
cells                           65,737 synthesised, 69,101 placed
detailed routing                0 violations after 8 iterations, 40 minutes
==============================  ===========================

The own scripts were not run on this build. Its database differs from the
release's from the tree on, so its figures stand only for this record.
