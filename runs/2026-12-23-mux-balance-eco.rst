Clock mux balance ECO
=====================

Release 1.0 misses one target. In mode A the core clock's high phase at the
mux output is 497.6 ps at SS and 498.7 ps at FF in the netlist switch
simulation, because the rising edge of ``clk_a`` takes longer to reach the
mux output than the falling edge. At 1.0 GHz both phases can be 500 ps only
when the two edges take equally long, at SS and at FF together. Two earlier
attempts changed the mux cells in the RTL (OR and AO22, 489.8 ps; NOR and
OAI22, 497.6 ps). This run is the third, made as an ECO on the released
routed database: ``eco/run_eco.sh`` with ``eco/mux_eco.tcl`` and the cell
table ``eco/mux_cells.tcl``, and the patch ``eco/tsc_clock_mux.patch`` for
the RTL copy.

Every figure here comes from the final database of the uninterrupted
sign-off run of release 1.0 (``2026-12-23-uninterrupted-signoff``, equal to
the release run) and its extracted SPEF, or from the ECO built on it in
``build/eco`` with the scripts of this commit, eight threads.

Cause, stage by stage
---------------------

``scripts/report_mux_path.tcl`` walks back from the mux output along the
pins that the source reaches and gives, for each cell and wire, the delay of
the source's rising edge and of its falling edge, late and without derate,
as the netlist simulation takes them from the SDF. A stage's share of the
high phase is its falling-edge delay less its rising-edge delay, so a
negative share shortens the high phase. Mode A, path from ``clk_a``:

=========================================  =======  =======  =======  ===================
stage                                      SS ps    TT ps    FF ps    slew at SS, ^ / v
=========================================  =======  =======  =======  ===================
wire from the port                         -0.11    +0.00    -0.03    14.2 / 15.6 ps
port buffer ``BUFx4_ASAP7_75t_SL``         +2.58    +0.84    +0.12    24.8 / 23.1 ps
wire to the ICG                            +0.02    +0.02    +0.02
ICG ``ICGx1_ASAP7_75t_SL``                 -0.01    +0.38    +0.48    26.8 / 20.1 ps
NOR join ``NOR2x2_ASAP7_75t_SL``, pin A    -2.13    -1.64    -1.56    17.0 / 15.3 ps
scan mux ``OAI22x1_ASAP7_75t_SL``, pin A1  -2.72    -1.23    -0.31    40.7 / 27.2 ps
**mux output**                             -2.37    -1.62    -1.28
=========================================  =======  =======  =======  ===================

The edges named are the source's, so after the NOR a rising source edge is
a falling output. The scan mux drives the trunk's first buffer
(``BUFx16f_ASAP7_75t_SL``), whose pin and wire load the mux output with 1.9
to 2.5 fF at SS; the wire into that buffer adds 0.25 ps to both edges. The
high phase is the half period plus the total: 497.63 ps at SS, 498.38 ps at
TT and 498.72 ps at FF, as the simulation gave.

The path from ``clk_b`` shares only the scan mux. Its port buffer adds
+2.68 ps at SS, its ICG -0.18 ps and the NOR's pin B -0.38 ps, for -0.75 ps
in all, and the high phase in mode B is 665.9 ps, against a half period of
666.7 ps. Mode B therefore has 166 ps of room, and only mode A has to be
balanced.

The report of every stage, on release 1.0's final database (columns: delay of
the source's rising and falling edge, the share of the high phase, output
slew of each edge, and the load on a cell's output):

.. code-block:: text

   func_a slow: pin                                          cell                   edges  rise_ps  fall_ps  high_ps   slew_r   slew_f load_ff
   func_a slow: clk_a                                        port                     ^/v     0.00    -0.00    -0.00    14.15    15.55 
   func_a slow: clk_a_port_buffer5322/A                      BUFx4_ASAP7_75t_SL       ^/v     1.87     1.76    -0.11    14.15    15.55 
   func_a slow: clk_a_port_buffer5322/Y                      BUFx4_ASAP7_75t_SL       ^/v    28.55    31.13    +2.58    24.75    23.05 5.302-6.519
   func_a slow: u_clock_mux/u_gate_a/u_icg/CLK               ICGx1_ASAP7_75t_SL       ^/v     1.68     1.70    +0.02    25.15    23.49 
   func_a slow: u_clock_mux/u_gate_a/u_icg/GCLK              ICGx1_ASAP7_75t_SL       ^/v    20.85    20.85    -0.01    26.76    20.10 1.705-2.229
   func_a slow: u_clock_mux/u_join/A                         NOR2x2_ASAP7_75t_SL      ^/v     0.27     0.28    +0.00    26.77    20.11 
   func_a slow: u_clock_mux/u_join/Y                         NOR2x2_ASAP7_75t_SL      v/^    11.92     9.79    -2.13    17.01    15.32 0.943-1.236
   func_a slow: u_clock_mux/u_scan_mux_core/A1               OAI22x1_ASAP7_75t_SL     v/^     0.15     0.15    -0.00    17.01    15.33 
   func_a slow: u_clock_mux/u_scan_mux_core/Y                OAI22x1_ASAP7_75t_SL     ^/v    18.23    15.50    -2.72    40.69    27.24 1.873-2.491
   func_a slow: u_clock_mux/core_clock_trunk_05459/A         BUFx16f_ASAP7_75t_SL     ^/v     0.25     0.25    -0.00    40.69    27.25 
   func_a slow: mux output: rising edge 83.52 ps, falling edge 81.15 ps, high phase 497.63 ps, low phase 502.37 ps
   func_a typical: clk_a                                        port                     ^/v     0.00    -0.00    -0.00     9.54     9.87 
   func_a typical: clk_a_port_buffer5322/A                      BUFx4_ASAP7_75t_SL       ^/v     1.22     1.23    +0.00     9.54     9.87 
   func_a typical: clk_a_port_buffer5322/Y                      BUFx4_ASAP7_75t_SL       ^/v    21.01    21.85    +0.84    17.95    16.97 5.580-6.785
   func_a typical: u_clock_mux/u_gate_a/u_icg/CLK               ICGx1_ASAP7_75t_SL       ^/v     1.74     1.76    +0.02    18.54    17.61 
   func_a typical: u_clock_mux/u_gate_a/u_icg/GCLK              ICGx1_ASAP7_75t_SL       ^/v    14.99    15.38    +0.38    18.83    15.55 1.830-2.372
   func_a typical: u_clock_mux/u_join/A                         NOR2x2_ASAP7_75t_SL      ^/v     0.29     0.29    +0.00    18.84    15.57 
   func_a typical: u_clock_mux/u_join/Y                         NOR2x2_ASAP7_75t_SL      v/^     8.67     7.02    -1.64    12.33    10.87 1.015-1.334
   func_a typical: u_clock_mux/u_scan_mux_core/A1               OAI22x1_ASAP7_75t_SL     v/^     0.16     0.16    -0.00    12.34    10.88 
   func_a typical: u_clock_mux/u_scan_mux_core/Y                OAI22x1_ASAP7_75t_SL     ^/v    12.98    11.75    -1.23    28.84    20.38 2.072-2.687
   func_a typical: u_clock_mux/core_clock_trunk_05459/A         BUFx16f_ASAP7_75t_SL     ^/v     0.27     0.27    -0.00    28.85    20.39 
   func_a typical: mux output: rising edge 61.06 ps, falling edge 59.43 ps, high phase 498.38 ps, low phase 501.62 ps
   func_a fast: clk_a                                        port                     ^/v     0.00    -0.00    -0.00     6.99     6.95 
   func_a fast: clk_a_port_buffer5322/A                      BUFx4_ASAP7_75t_SL       ^/v     0.94     0.91    -0.03     6.99     6.95 
   func_a fast: clk_a_port_buffer5322/Y                      BUFx4_ASAP7_75t_SL       ^/v    16.70    16.82    +0.12    14.56    14.04 5.984-7.208
   func_a fast: u_clock_mux/u_gate_a/u_icg/CLK               ICGx1_ASAP7_75t_SL       ^/v     1.84     1.85    +0.02    15.39    14.92 
   func_a fast: u_clock_mux/u_gate_a/u_icg/GCLK              ICGx1_ASAP7_75t_SL       ^/v    11.73    12.21    +0.48    15.10    13.20 2.038-2.595
   func_a fast: u_clock_mux/u_join/A                         NOR2x2_ASAP7_75t_SL      ^/v     0.32     0.32    +0.00    15.12    13.21 
   func_a fast: u_clock_mux/u_join/Y                         NOR2x2_ASAP7_75t_SL      v/^     6.86     5.29    -1.56    10.25     8.92 1.118-1.484
   func_a fast: u_clock_mux/u_scan_mux_core/A1               OAI22x1_ASAP7_75t_SL     v/^     0.18     0.18    -0.00    10.26     8.94 
   func_a fast: u_clock_mux/u_scan_mux_core/Y                OAI22x1_ASAP7_75t_SL     ^/v    10.11     9.80    -0.31    23.83    17.45 2.361-2.985
   func_a fast: u_clock_mux/core_clock_trunk_05459/A         BUFx16f_ASAP7_75t_SL     ^/v     0.30     0.30    +0.00    23.85    17.46 
   func_a fast: mux output: rising edge 48.66 ps, falling edge 47.38 ps, high phase 498.72 ps, low phase 501.28 ps
   func_b slow: clk_b                                        port                     ^/v     0.00    -0.00    -0.00    15.49    16.52 
   func_b slow: clk_b_port_buffer5323/A                      BUFx4_ASAP7_75t_SL       ^/v     2.85     2.68    -0.17    15.49    16.53 
   func_b slow: clk_b_port_buffer5323/Y                      BUFx4_ASAP7_75t_SL       ^/v    27.40    30.08    +2.68    21.17    20.26 3.899-5.116
   func_b slow: u_clock_mux/u_gate_b/u_icg/CLK               ICGx1_ASAP7_75t_SL       ^/v     0.97     0.99    +0.02    21.32    20.43 
   func_b slow: u_clock_mux/u_gate_b/u_icg/GCLK              ICGx1_ASAP7_75t_SL       ^/v    20.04    19.86    -0.18    24.99    18.69 1.000-2.062
   func_b slow: u_clock_mux/u_join/B                         NOR2x2_ASAP7_75t_SL      ^/v     0.08     0.08    -0.00    24.99    18.69 
   func_b slow: u_clock_mux/u_join/Y                         NOR2x2_ASAP7_75t_SL      v/^     9.97     9.59    -0.38    17.01    15.32 0.943-1.236
   func_b slow: u_clock_mux/u_scan_mux_core/A1               OAI22x1_ASAP7_75t_SL     v/^     0.15     0.15    -0.00    17.01    15.33 
   func_b slow: u_clock_mux/u_scan_mux_core/Y                OAI22x1_ASAP7_75t_SL     ^/v    18.23    15.50    -2.72    40.69    27.24 1.873-2.491
   func_b slow: u_clock_mux/core_clock_trunk_05459/A         BUFx16f_ASAP7_75t_SL     ^/v     0.25     0.25    -0.00    40.69    27.25 
   func_b slow: mux output: rising edge 79.68 ps, falling edge 78.92 ps, high phase 665.89 ps, low phase 667.41 ps
   func_b typical: clk_b                                        port                     ^/v     0.00    -0.00    -0.00    10.37    10.51 
   func_b typical: clk_b_port_buffer5323/A                      BUFx4_ASAP7_75t_SL       ^/v     1.85     1.86    +0.01    10.37    10.51 
   func_b typical: clk_b_port_buffer5323/Y                      BUFx4_ASAP7_75t_SL       ^/v    20.34    21.22    +0.88    15.22    14.64 4.177-5.382
   func_b typical: u_clock_mux/u_gate_b/u_icg/CLK               ICGx1_ASAP7_75t_SL       ^/v     1.02     1.04    +0.02    15.47    14.90 
   func_b typical: u_clock_mux/u_gate_b/u_icg/GCLK              ICGx1_ASAP7_75t_SL       ^/v    14.46    14.58    +0.12    17.74    14.46 1.139-2.203
   func_b typical: u_clock_mux/u_join/B                         NOR2x2_ASAP7_75t_SL      ^/v     0.08     0.08    -0.00    17.74    14.46 
   func_b typical: u_clock_mux/u_join/Y                         NOR2x2_ASAP7_75t_SL      v/^     7.11     6.98    -0.13    12.33    10.87 1.015-1.334
   func_b typical: u_clock_mux/u_scan_mux_core/A1               OAI22x1_ASAP7_75t_SL     v/^     0.16     0.16    -0.00    12.34    10.88 
   func_b typical: u_clock_mux/u_scan_mux_core/Y                OAI22x1_ASAP7_75t_SL     ^/v    12.98    11.75    -1.23    28.84    20.38 2.072-2.687
   func_b typical: u_clock_mux/core_clock_trunk_05459/A         BUFx16f_ASAP7_75t_SL     ^/v     0.27     0.27    -0.00    28.85    20.39 
   func_b typical: mux output: rising edge 58.00 ps, falling edge 57.67 ps, high phase 666.32 ps, low phase 666.98 ps
   func_b fast: clk_b                                        port                     ^/v     0.00    -0.00    -0.00     7.57     7.44 
   func_b fast: clk_b_port_buffer5323/A                      BUFx4_ASAP7_75t_SL       ^/v     1.41     1.37    -0.04     7.58     7.45 
   func_b fast: clk_b_port_buffer5323/Y                      BUFx4_ASAP7_75t_SL       ^/v    16.32    16.45    +0.14    12.40    12.03 4.581-5.805
   func_b fast: u_clock_mux/u_gate_b/u_icg/CLK               ICGx1_ASAP7_75t_SL       ^/v     1.11     1.13    +0.02    12.77    12.41 
   func_b fast: u_clock_mux/u_gate_b/u_icg/GCLK              ICGx1_ASAP7_75t_SL       ^/v    11.41    11.62    +0.21    14.23    12.25 1.263-2.428
   func_b fast: u_clock_mux/u_join/B                         NOR2x2_ASAP7_75t_SL      ^/v     0.09     0.09    -0.00    14.23    12.25 
   func_b fast: u_clock_mux/u_join/Y                         NOR2x2_ASAP7_75t_SL      v/^     5.51     5.43    -0.08    10.25     8.92 1.118-1.484
   func_b fast: u_clock_mux/u_scan_mux_core/A1               OAI22x1_ASAP7_75t_SL     v/^     0.18     0.18    -0.00    10.26     8.94 
   func_b fast: u_clock_mux/u_scan_mux_core/Y                OAI22x1_ASAP7_75t_SL     ^/v    10.11     9.80    -0.31    23.83    17.45 2.361-2.985
   func_b fast: u_clock_mux/core_clock_trunk_05459/A         BUFx16f_ASAP7_75t_SL     ^/v     0.30     0.30    +0.00    23.85    17.46 
   func_b fast: mux output: rising edge 46.14 ps, falling edge 46.07 ps, high phase 666.58 ps, low phase 666.72 ps

The load column of an output counts every pin and the wire on its net. The
port buffer also clocks the two flip-flops of ``u_sync_a`` and the two of
``u_reset_sync_a``, which are in its 5.3 to 6.5 fF.

The table shows what can move the balance. The port buffer's share falls
from +2.58 ps at SS to +0.12 ps at FF, the scan mux's from -2.72 to
-0.31 ps, and the NOR's stays between -2.1 and -1.6 ps. Each stage thus has
its own ratio between the corners, and two stages with different ratios can
cancel the total at both corners.

Choice
------

``eco/balance.py`` times each choice of the four cells in OpenSTA, one
session a corner, on the released database and its SPEF, with the source
pins of the NOR (A or B) and of the scan mux (A1, A2, B1 or B2) as further
choices; a pin order is set before the parasitics are read, from a SPEF
whose pin names follow it. The sizes tried were the port buffer from x2 to
x12f, the ICG from x1 to x3, the NOR from x1 to x2 and the OAI22 at x1 and
xp5, each in the L, R and SL flavours. One stage at a time gave each stage's
effect (single-stage table below), their sum gave a first estimate for
every combination, and the 30 best of each pin order were then timed
together. The full table is ``build/balance/balance.txt``.

======================================  =======  =======  =======
one stage changed                       SS ps    TT ps    FF ps
======================================  =======  =======  =======
none (release 1.0)                      -2.369   -1.622   -1.278
port buffer ``BUFx3_ASAP7_75t_L``       -3.866   -1.994   -1.271
port buffer ``BUFx4_ASAP7_75t_R``       +1.778   +0.136   -0.423
ICG ``ICGx2_ASAP7_75t_SL``              -0.198   -0.550   -0.811
NOR ``NOR2x1_ASAP7_75t_L``              +1.490   +0.522   -0.018
NOR ``NOR2x1_ASAP7_75t_SL``             +0.149   -0.296   -0.538
scan mux ``OAI22xp5_ASAP7_75t_SL``      -5.534   -3.409   -2.423
======================================  =======  =======  =======

The best combinations timed together:

========  =========  ======================  ======================  =======  =======  =======
NOR pin   OAI22 pin  port buffer             other cells             SS ps    TT ps    FF ps
========  =========  ======================  ======================  =======  =======  =======
A         A1         ``BUFx3_ASAP7_75t_L``   ``NOR2x1_ASAP7_75t_L``  -0.009   +0.155   -0.011
B         A1         ``BUFx5_ASAP7_75t_SL``  ``ICGx2_ASAP7_75t_SL``  +0.026   -0.010   +0.001
A         A1         ``BUFx4_ASAP7_75t_L``   ICGx1 R, NOR2x1p5 R     -0.009   -0.003   +0.044
========  =========  ======================  ======================  =======  =======  =======

We took the first. It changes two cells and no pin, leaves the ICG wrapper,
which both gates share, as it is, and both new cells are narrower than the
old ones, so nothing has to move.

First ECO
---------

``eco/run_eco.sh`` swapped the two masters in place, with no cell moved, and
routed the five nets on their pins again (``clk_a``, ``net5314``,
``gated_a``, ``gated_b``, ``source_clk_n``) in one attempt:

.. code-block:: text

   eco: u_clock_mux/u_join now NOR2x1_ASAP7_75t_L
   eco: clk_a_port_buffer5322 now BUFx3_ASAP7_75t_L
   eco: 5 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:23:31, elapsed time = 00:50:03, memory = 25531.05 (MB), peak = 27645.09 (MB)

On its extracted parasitics the mux output's high phase was 500.30 ps at
SS, 500.31 ps at TT and 500.10 ps at FF, so the low phase was 0.3 ps short
at SS. The estimate had missed by 0.3 ps, because the new routes of the
gate's and the buffer's output nets load them differently from the old
wires with the new pins. With that ECO, sign-off
(``signoff run signoff/tsc_eco.toml``, no record) passed every check but two
goals of its own making: 14 nets were routed again where 12 were allowed,
and the record had no row yet.

Trim by threshold flavour
-------------------------

A kit cell's L, R and SL flavours share one layout, so a flavour swap
leaves every wire as it is and its effect can be timed exactly on the ECO's
own database and SPEF. ``eco/balance.py --cells ...`` tried all 81 flavour
combinations of the four cells, with the eight pin orders, and
``eco/balance.tcl`` tried the flavours of the four flip-flops that the port
buffer also clocks (``u_clock_mux/u_sync_a`` and ``u_reset_sync_a``), whose
clock pins load it:

==============================================================  =======  =======  =======
cells (NOR pin A, OAI22 pin A1 unless named)                    SS ps    TT ps    FF ps
==============================================================  =======  =======  =======
first ECO: ``BUFx3_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``        +0.304   +0.311   +0.095
port buffer ``BUFx3_ASAP7_75t_SL``                              -0.119   +0.052   +0.002
port buffer ``BUFx3_ASAP7_75t_R``, ICG ``ICGx1_ASAP7_75t_L``    -0.086   +0.094   +0.008
the same, the four flip-flops in R                              -0.075   +0.092   +0.014
NOR pin B, OAI22 pin A2, buffer R, NOR R, OAI22 L               -0.066   -0.229   -0.075
==============================================================  =======  =======  =======

No combination came within 0.05 ps at both SS and FF. The flip-flops move
the balance by 0.04 ps at most, and every other step moves it by 0.1 ps or
more. We took the port buffer's SL flavour alone. It is 0.03 ps worse at SS
than the best, but it leaves the ICG wrapper, which both gates share, and
every flip-flop as they are.

Final ECO
---------

The ECO was run again from the released database with
``clk_a_port_buffer BUFx3_ASAP7_75t_SL`` in ``eco/mux_cells.tcl``. The same
five nets were routed again, and the router moved the same nine neighbours
(the clock trunk, the first nets of both trees, ``ahb_clk``, ``open_a`` and
one net of the FFT multiplier), so the frozen check counts 14 rerouted nets.
On the new database's SPEF the mux output's high phase is 499.88 ps at SS,
500.05 ps at TT and 500.00 ps at FF, as the trim predicted to 0.01 ps.

The same report on the final ECO's database, mode A:

.. code-block:: text

   func_a slow: pin                                          cell                   edges  rise_ps  fall_ps  high_ps   slew_r   slew_f load_ff
   func_a slow: clk_a                                        port                     ^/v     0.00    -0.00    -0.00    14.43    15.76 
   func_a slow: clk_a_port_buffer5322/A                      BUFx3_ASAP7_75t_SL       ^/v     2.07     1.94    -0.12    14.43    15.76 
   func_a slow: clk_a_port_buffer5322/Y                      BUFx3_ASAP7_75t_SL       ^/v    23.50    24.41    +0.91    27.48    22.77 5.333-6.550
   func_a slow: u_clock_mux/u_gate_a/u_icg/CLK               ICGx1_ASAP7_75t_SL       ^/v     1.92     1.94    +0.02    27.92    23.32 
   func_a slow: u_clock_mux/u_gate_a/u_icg/GCLK              ICGx1_ASAP7_75t_SL       ^/v    16.38    17.21    +0.83    16.36    12.59 0.918-1.191
   func_a slow: u_clock_mux/u_join/A                         NOR2x1_ASAP7_75t_L       ^/v     0.14     0.14    +0.00    16.36    12.60 
   func_a slow: u_clock_mux/u_join/Y                         NOR2x1_ASAP7_75t_L       v/^    15.21    15.22    +0.02    18.71    20.81 0.981-1.275
   func_a slow: u_clock_mux/u_scan_mux_core/A1               OAI22x1_ASAP7_75t_SL     v/^     0.15     0.15    -0.00    18.72    20.81 
   func_a slow: u_clock_mux/u_scan_mux_core/Y                OAI22x1_ASAP7_75t_SL     ^/v    18.48    16.71    -1.77    40.69    27.43 1.875-2.493
   func_a slow: u_clock_mux/core_clock_trunk_05459/A         BUFx16f_ASAP7_75t_SL     ^/v     0.25     0.25    -0.00    40.69    27.44 
   func_a slow: mux output: rising edge 77.85 ps, falling edge 77.73 ps, high phase 499.88 ps, low phase 500.12 ps
   func_a fast: clk_a                                        port                     ^/v     0.00    -0.00    -0.00     7.16     7.10 
   func_a fast: clk_a_port_buffer5322/A                      BUFx3_ASAP7_75t_SL       ^/v     1.06     1.03    -0.03     7.16     7.10 
   func_a fast: clk_a_port_buffer5322/Y                      BUFx3_ASAP7_75t_SL       ^/v    12.91    12.96    +0.06    15.65    14.42 6.016-7.240
   func_a fast: u_clock_mux/u_gate_a/u_icg/CLK               ICGx1_ASAP7_75t_SL       ^/v     2.09     2.10    +0.01    16.64    15.51 
   func_a fast: u_clock_mux/u_gate_a/u_icg/GCLK              ICGx1_ASAP7_75t_SL       ^/v     9.16     9.94    +0.78     8.99     7.92 1.073-1.361
   func_a fast: u_clock_mux/u_join/A                         NOR2x1_ASAP7_75t_L       ^/v     0.16     0.16    +0.00     9.00     7.93 
   func_a fast: u_clock_mux/u_join/Y                         NOR2x1_ASAP7_75t_L       v/^     8.67     7.89    -0.78    11.67    11.30 1.157-1.523
   func_a fast: u_clock_mux/u_scan_mux_core/A1               OAI22x1_ASAP7_75t_SL     v/^     0.18     0.18    -0.00    11.68    11.31 
   func_a fast: u_clock_mux/u_scan_mux_core/Y                OAI22x1_ASAP7_75t_SL     ^/v    10.28    10.23    -0.04    23.83    17.93 2.363-2.986
   func_a fast: u_clock_mux/core_clock_trunk_05459/A         BUFx16f_ASAP7_75t_SL     ^/v     0.30     0.30    +0.00    23.84    17.95 
   func_a fast: mux output: rising edge 44.51 ps, falling edge 44.51 ps, high phase 500.00 ps, low phase 500.00 ps

The netlist switch simulation (``scripts/run_switch_netlist`` on
``build/eco/6_final.odb``) ran its 24 switches at both corners and ended on
the phase limit alone, at SS:

.. code-block:: text

   slow (SS): shortest high 499.8 ps, low 500.2 ps (clk_a high 499.8 low 500.2, clk_b high 668.8 low 664.5); source to mux output 77.8 ps from clk_a, 78.1 ps from clk_b
   fast (FF): shortest high 500.0 ps, low 500.0 ps (clk_a high 500.0 low 500.0, clk_b high 667.1 low 666.2); source to mux output 44.4 ps from clk_a, 45.3 ps from clk_b
   miss: slow corner: shortest high phase 499.8 ps at the mux output, limit 500.0 ps
   SWITCH NETLIST FAIL: 24 switches at 3 clock offsets and 2 corners; resume at most 51 cycles (limit 64)

The target is met at FF and missed by 0.12 ps at SS, which the simulation
prints as 499.8 ps. It stays in ``signoff/pending`` as ``switch_netlist_eco``,
as the third attempt. What limits it is the step size: a change of size
moves the balance by 0.3 ps or more and routes the changed nets anew, which
the estimate misses by as much, and a change of flavour keeps the wires but
moves it by 0.1 ps or more.

The smaller SLVT port buffer and the lighter gate load also shorten the path,
so insertion fell by 5.9 ps in mode A at SS.

Sign-off of the final ECO
-------------------------

``signoff run signoff/tsc_eco.toml --record`` on ``build/eco`` (eight
threads) ended ``SIGNOFF PASS tsc_eco: 29 passed``, with antenna, rebuilt,
levels, faults and record not applicable (the record was written, not
compared). The frozen check found only the two listed cells changed in the
netlist and the clock tree, and the goals read:

.. code-block:: text

   cells_added=0 cells_removed=0 cells_resized=2 cells_moved=0 nets_rerouted=14

Equivalence with the synthesis of the patched RTL proved 6 of 6 items, the
bench passed 18 of 18 items and the gate simulation 24 of 24 runs on both
netlists, and mutants were caught at 29 of 30 and 18 of 20. The project's
own scripts on the ECO's database and the patched RTL all passed but the
listed phase: scan flush of all eight chains (5,642 flops), the four-state
reset simulation, the RTL switch simulation (500.0 ps, resume within 52
cycles), the clock tree check in both modes at SS and FF and the floorplan
check (SLVT 1,429 of 69,154 cells, 2.1%). The patched RTL of this build had
an older comment in ``tsc_clock_mux`` than the committed patch, which
changes no logic.

``tests/eco/run_mux_eco_retry build/flow/6_final.odb build/eco_retry4 4``
(two threads) ran the ECO with a router that stops with DRT-1231 in every
attempt. Each attempt listed the next flop's net, took the listed nets off
up front, and the fourth routed every net again before it stopped too, so
the ECO failed as it must. The case of one stop followed by the kit's
router was not run, because it takes a whole ECO route.

Before and after
----------------

==========================================  ==========================  ==========================
figure                                      release 1.0                 release 1.1 (final ECO)
==========================================  ==========================  ==========================
high / low phase, mode A, SS (simulation)   497.6 / 502.4 ps            499.8 / 500.2 ps
high / low phase, mode A, FF (simulation)   498.7 / 501.3 ps            500.0 / 500.0 ps
high / low phase, mode B, SS (simulation)   665.8 / 667.5 ps            668.8 / 664.5 ps
clk_a to mux output, SS (simulation)        83.5 ps                     77.8 ps
insertion, mode A / B, SS                   328.8 / 324.7 ps            322.9 / 323.2 ps
insertion, mode A / B, FF                   220.1 / 217.5 ps            215.8 / 216.7 ps
skew, mode A and B, SS / FF                 21.8 / 20.1 ps              21.9 / 20.2 ps
setup, func_a / func_b / shift, SS          +21.3 / +344.6 / +326.6 ps  +21.3 / +344.6 / +326.5 ps
hold, func_a / func_b / shift, FF           +12.3 / +12.3 / +2.6 ps     +12.3 / +12.3 / +2.6 ps
static IR drop, VDD / VSS                   1.43 / 2.17%                1.43 / 2.17%
power (workload)                            94.5 mW                     94.5 mW
placed cells, SLVT                          69,154, 1,430               69,154, 1,429
==========================================  ==========================  ==========================

What was not run
----------------

The uninterrupted ``make signoff`` of a release commit from a clean
checkout, which builds release 1.0 and then this ECO, has not run, so
release 1.1 has no release run and no tag yet. Every figure above is from
the development build, whose release 1.0 database is a copy of the
uninterrupted run's.
