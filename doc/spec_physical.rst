The block is a rectangle 1.6 times as wide as tall. The eight SRAMs form one
row along the north edge, the keep-out of the sample-clock PLL takes the
south-west corner, and the correction filter fills the space between the
converter pins on the west edge and the output pins on the east edge. The
background engine sits in the channels of the SRAM row and in the strip just
below it.

The floorplan script derives every size below from the synthesised netlist.
The figures given here are those of the frozen RTL, which synthesises to
65,810 cells, and the outline they give is frozen with it (run record RTL
freeze). SRAM timing and power rest on the kit's typical-only fakeram views,
so any figure that depends on them is an estimate.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the area of the standard cells and SRAMs after scan
replacement, divided by the core area less the keep-out. The outline is sized
for 53% by that measure. Sign-off's ``utilisation_pct`` divides by the whole
core and therefore reads lower for the same outline.

=======================================  ============
quantity                                 value
=======================================  ============
cells after scan replacement             8,360 um2
SRAMs, 7 x 16.72 x 42 + 8.36 x 42 um     5,267 um2
core less keep-out                       25,887 um2
=======================================  ============

Before the area is counted, the floorplan removes the 731 combinational
cells whose outputs drive nothing (outputs of modules that the parent never
reads, which hierarchical synthesis keeps) and gives each of the eight
buffered constants left (the scan outputs, until scan stitching) a tie cell of
its own.

The core is inset by 2.16 um (eight rows) on every side. With the die width
W = 1.6 H and the keep-out covering W/4 by H/3 of the die, the script raises
H until the used area falls to 53% of (W - 4.32)(H - 4.32) less the keep-out's
share of the core. It then rounds the core height up to an even number of
rows and the core width up to four sites.

==================  ===================  =============================
item                size (um)            note
==================  ===================  =============================
die                 217.944 x 136.080    aspect 1.602, 29,658 um2
core                213.624 x 131.760    from (2.160, 2.160)
keep-out            54.486 x 45.360      from the die's origin
==================  ===================  =============================

These give 52.6% of the core less the keep-out and 48.4% of the whole core,
the rounding keeping the figure at or below the target.
Taps, port buffers, repair and the clock tree come on top.

Keep-out
~~~~~~~~

The keep-out is rounded up to the site and row grid. It carries a hard
placement blockage, and routing obstructions on M1 to M5, M8 and M9, so that
signal wires may cross it on M6 and M7 only. Rows stop 2.16 um short of it on
both sides, as they do at the SRAMs, so that the rails along its edges still
meet the M5 straps. The power grid leaves it empty: while the grid is built,
M6 and M7 get a temporary obstruction over it as well. No pin is placed on
the south edge or on the part of the west edge below the keep-out's top.

SRAM row
~~~~~~~~

Every SRAM has all its pins on one edge on M4. The row pairs the SRAMs so
that each pair faces its pins into a shared channel: the west SRAM of a pair
is mirrored (MY) and the east one is not (R0). Pairs sit 2.16 um apart, back
to back, and the row keeps 4.32 um from the core edge at both ends. The
channels take what the SRAMs leave of the core width,
(213.624 - 2 x 4.32 - 3 x 2.16 - 125.40) / 4 = 18.276 um each, rounded down
to the site (18.252 um). The row's top lies on the core's top edge, and its bottom (91.920 um)
on the M4 track grid, so that the SRAM pins land on tracks.

=====  ===============  ===============  ============  ============
pair   west SRAM (MY)   east SRAM (R0)   west x (um)   east x (um)
=====  ===============  ===============  ============  ============
1      ``u_avg_even``   ``u_avg_odd``    6.576         41.548
2      ``u_avg_pow``    ``u_twiddle``    60.428        95.400
3      ``u_fft0``       ``u_fft1``       105.920       140.892
4      ``u_cap0``       ``u_cap1``       159.772       194.744
=====  ===============  ===============  ============  ============

The script finds the SRAMs by their master and tells them apart by the
wrapper instance in their path, so a change of hierarchy above the wrappers
does not move them.

Pins
~~~~

Pins are on M4 on the west and east edges and on M5 on the north edge. The
clock pins are lowest on the west edge, right above the keep-out, where the
clock mux is placed. Buses keep their bit order.

=======  ===========================================================  ================================
edge     ports                                                        span (um)
=======  ===========================================================  ================================
west     ``clk_a``, ``clk_b``, ``scan_clk``, ``scan_mode``,           1 to 13 um above the keep-out
         ``scan_en``, ``core_rst_n``, ``adc_valid``,
         ``adc_data``, ``scan_in``
east     ``dout_valid``, ``dout_data``, ``scan_out``                  6.16 to 1 um below the SRAM row
north    ``hclk``, ``hresetn`` and every AHB-Lite port and ``irq``    6.16 to a third of the width
=======  ===========================================================  ================================

Power grid
~~~~~~~~~~

The grid runs from the M1 and M2 rails to an M7 to M9 mesh, which is the
chip's grid over the block, with the block's supply pins on M9. M5 straps
cross the SRAMs' horizontal M4 power straps, and the SRAM grid connects them
there.

=====  ==========  ===========  ============  ==========================================
layer  direction   width (um)   pitch (um)    use
=====  ==========  ===========  ============  ==========================================
M1     rails       0.018        0.54          cell rails
M2     rails       0.018        0.54          cell rails
M5     vertical    0.12         2.16          to M2, and to the SRAMs' M4 straps
M6     horizontal  0.288        4.32
M7     vertical    0.544        3.6
M8     horizontal  1.8          5.6
M9     vertical    1.75         5.556         a VDD strap under each VDD bump column
=====  ==========  ===========  ============  ==========================================

The pitch is that of one net's straps, and the other net's lie beside them.
The chip feeds the mesh only at its bumps, one for each rail every 50 um: VDD
at x = 25 + 50i and y = 25 + 50j um, VSS at x = 50 + 50i and y = 50 + 50j um.
The sign-off configuration names the bumps as the only sources, so the drop
limit of 3% covers the path from bump to cell. Bumps over the keep-out feed
nothing here.

The drop is set by the mesh's spreading resistance around each bump, since
every layer from M7 up reads about 0.4 ohm a square at sign-off. The first
pass had straps of 1.6 um on M8 (10.8 um pitch, 5.4 over the SRAM row) and
single M9 straps under the bump columns, and it dropped 3.44% on VDD and
5.81% on VSS. VSS has three fewer bumps than VDD and none north of
y = 100 um or west of x = 50 um, so the worst point is the north-west corner
beside the averager's SRAM. M8 and M9 are therefore filled as far as the
deck allows: its widest line is 2 um and wide lines need 1 um of space. The M9
pitch is 50/9 um, so both bump grids land on straps of their own net. M7
carries almost no signals (0.1% of its tracks at global routing), so its
straps come three times as often as before. They keep their width of
0.544 um, since the deck allows no M7 line wider than 0.64 um. Vias between M6 and M7 and
between M7 and M8 are cut at a pitch of 0.078 um, and those between M8 and
M9 at 0.114 um, as the deck's cut spacing needs.

Clocks
~~~~~~

The clock mux (see section Clocks and modes) sits at the west edge just above
the keep-out, next to the clock pins: the floorplan places its 22 cells on the
first two full rows there, from (3.24, 47.52) um, and fixes them, since global
placement otherwise pulls them 60 um north towards the AHB registers. The flow gives each clock port an SLVT
``BUFx4_ASAP7_75t_SL`` port buffer, and keeps the mux cells as written:
it neither resizes them nor swaps their threshold. The clock mux ECO of
release 1.3 then gives the ``clk_a`` port buffer and the join other cells
(section Clocks and modes). The output of
``u_scan_mux_core`` is the root of the core tree and the output of
``u_scan_mux_ahb`` the root of the AHB tree. The tree is built in mode A, so
the ``clk_b`` path to the mux must match the ``clk_a`` path by placement and
cell choice, which the adjacent pins and the identical gate cells give.

The core tree's budget, at the slow corner in each rate mode, is 350 ps of
insertion from the clock pin through both muxes and 80 ps of skew over every
flip-flop and SRAM clock pin.

=============================================  ===========
part                                           budget (ps)
=============================================  ===========
port buffer, ICG, NOR, OAI22, SLVT, derated    100
trunk from the west edge to the core centre    40
tree below the trunk                           210
=============================================  ===========

A first trial with the stock tree builder (SLVT buffers, clock wires
estimated on M5), on an earlier placed netlist of 88,277 cells, gave 473 ps of
insertion and 97 ps of skew in both modes, so the core tree has a trunk of our
own (``flow/cts.tcl``):

* The trunk starts with a ``BUFx16f_ASAP7_75t_SL`` right at the scan mux, so
  that the mux drives no long wire, and runs straight to the mean position of
  the core's clock pins, with one more such buffer every 150 um and the last
  at that point. On the current floorplan that is two buffers over 111 um.
  The trunk's wires between its buffers take a non-default rule of three
  times the width and double spacing on M4 to M7: at the default width the
  111 um had 1.4 kohm and 19 fF, 27 ps of wire delay and an 80 ps slew at the
  centre buffer, which made that buffer 7 ps slower and its fall 6 ps slower
  than its rise (extracted, run ``2026-12-22-second-signoff``). The width is
  an odd multiple of the minimum because the kit's deck bars even multiples
  on these layers (rules M4.W.3 to M7.W.3).
  The tree builder skips a net that one of its own buffer sizes drives, which
  is why the trunk takes a size that the tree does not use.
* The tree builder then builds the core tree below the trunk's last net and
  the AHB tree below ``u_scan_mux_ahb``, both from SLVT buffers
  (``BUFx4`` to ``BUFx12f``), with clock wires estimated on M5.
* Most AHB flops lie in the channel between two SRAMs, where the builder's
  H-tree points fall on the SRAMs and legalisation pushes the buffers below
  the SRAM row. Every AHB tree buffer below the root is moved to the middle
  of its loads, the leaves first, before legalisation.
* The SRAMs' clock pins leave the net before the tree is built, because the
  builder would give them a tree of their own and clock them well before the
  flops. Each then gets a ``BUFx12f_ASAP7_75t_SL`` of its own, fed from the
  net that feeds the nearest leaf buffer, so its clock arrives with the flops'.
  The SRAM clock pin takes 25 fF, which a leaf buffer shared with flops would
  feel.
* ``scan_en`` reaches some 5,700 scan flops. Case analysis holds it in every
  mode, so repair leaves the net alone; the tree stage lifts the case while
  repair buffers it.

``scripts/check_clock_tree.tcl`` measures both figures over every sink in one
rate mode at one corner (``make check-clock-tree``, which runs both modes at
the slow and the fast corner, on the final database with its extracted
parasitics). It takes the late arrival of the core clock at every flip-flop
and SRAM clock pin: insertion is the latest, and skew the latest less the
earliest. It also reports the rise and fall latency at the scan mux output,
which show the duty-cycle distortion that the mux adds
in every cycle (finding R8) and, from one mode to the other, how well the
``clk_b`` path matches the ``clk_a`` path. It fails when no tree is built.

The timer sees the source clock at the core registers until the tree is
built. The constraints create ``core_clk`` on the scan mux output only once
``clock_tree_built`` is set, because two clocks defined on a mux output stop
the tree builder. Port budgets count from the mean clock arrival at the port
registers (``at_mean_arrival``), which is the ideal clock edge until then.

Timing constraints
~~~~~~~~~~~~~~~~~~

One SDC (``constraints/tsc.sdc``) serves the three modes and reads the mode
from ``SIGNOFF_MODE``. Beside the clocks, budgets and crossings of the
interface specification and section Clocks and modes, it sets:

* 5% early and late derates on cell and net delays, and 10% on the SRAMs'
  cell delays, whose Liberty is typical only
* a ``BUFx4_ASAP7_75t_R`` driver on every input and 4 fF on every output
* in the functional modes, ``scan_in`` held low by case analysis and
  ``scan_out`` bounded by one core period without a hold check, since the
  chains carry no data while ``scan_en`` is low
* in shift, the scan budget of 2.0 ns on every other data port as well,
  because every register then runs on ``scan_clk``

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis may use all three thresholds, and its mapping for delay picks SLVT
for much of the logic. Flip-flops come out LVT, since LVT is named first. The
floorplan script moves every SLVT cell to its LVT twin of the same footprint,
except the clock mux, and timing repair moves back to SLVT only the cells on
failing paths. The port buffers of the clock ports are SLVT. The
specification allows SLVT for at most 32% of the cells.

Scan insertion
~~~~~~~~~~~~~~

Synthesis maps every flip-flop to ``DFFHQN`` (``DFFHQx4`` is barred, since it
has no scan twin). After the floorplan, the flow rebuilds each one as the
``SDFH`` of the same drive and threshold, keeping its name, with ``SE`` on
``scan_en``. The flip-flops of ``u_clock_mux`` and of the reset synchronisers
(``u_reset_sync*``) stay as they are. The floorplan already counts the larger
scan cells.

After global placement the flops are stitched by location into eight chains.
The core flops are split into seven horizontal bands of equal count, south to
north, and each band is walked from west to east, up and down columns 5 um
wide, from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 takes the AHB domain the
same way. A synchroniser's first stage is always followed by its own second
stage, so that it feeds no other flip-flop in shift. The last flop of a chain
drives its port through a ``BUFx2``. ASAP7's ``SDFH`` has only an inverted
output, so every stage inverts.

=======  ======  ==========
chain    domain  flops
=======  ======  ==========
0 to 6   core    791 or 792
7        AHB     100
=======  ======  ==========

``scripts/check_floorplan.tcl`` traces every chain from its input to its
output and holds the placed database to the rules of this section: the
outline and keep-out, the utilization, the SLVT share (32% of cells at most),
the pin edges, the SRAM row and its orientations, the signal layers, and the
chains.

Routing, ECO and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

From the tree on, every stage loads the slow and the fast corner
(``flow/corners.tcl``), so that setup is repaired at SS and hold at SS and FF,
as sign-off checks them. A session holds the constraints of one mode, so
after the tree and its repair in mode A, a session each repairs hold in mode
B and in shift (``flow/hold_mode.tcl``) with a margin of 20 ps. Those paths
cross between the AHB and core trees, come from the mux's synchronisers, or
are core paths shared with mode A, and have setup to spare. Global routing
repairs mode A with a hold margin of 15 ps. Both margins cover the 10 ps or
so that extraction takes from the estimates. Signals route on M2 to M7 and clocks on M4 to M7; M1
carries only the cells' own pins and rails, and M8 and M9 only the grid. The
keep-out's obstructions leave M6 and M7 to cross it. Global routing runs with
the platform's adjustment of 0.25 on every layer, repairs setup and hold on
its parasitics and legalizes. The kit's technology file has no antenna rules,
so the antenna check after detailed routing finds nothing by construction.
Fillers and decaps go in after detailed routing.

The ECO stage works on the routed database in one round a mode, mode A
last. Each round extracts the wires with the kit's rules in a session of its
own (``flow/extract.tcl``), since extraction drops the router's patches from
the database it reads, and reads that SPEF for both corners. Setup is mended
first by threshold swaps, which keep every wire, since the kit's flavours of a
cell share one layout. A session that is thrown away finds them
(``flow/eco_swaps.tcl``), because the resizer makes its swaps only while
incremental global routing runs, and that takes the swapped cells' wires
off. The round (``flow/eco.tcl``) applies the swaps through the database,
then repairs what is left of setup and true hold misses, legalizes the new
cells around locked ones, and routes again the nets of every cell that was
added, resized or moved, and any net that lost its wires. When the router
stops on a pin without an access point (DRT-1231), the session writes that
pin's net to the round's unroute list and exits with code 3, and the round
(``flow/eco_round.sh``) starts again from its input in a fresh session, with
the listed nets' wires taken off before the repair. The fourth and last
attempt routes every net again from the global routes; a round whose router
stops in all four attempts fails the build. A round also fails on a net left
without wires or a marker left by the router.

``tests/eco/run_eco_retry`` runs one such round on a routed database with a
router that stops with DRT-1231 in the first attempts
(``tests/eco/stub_router.tcl``) and the kit's router after them, and checks
the unroute list, the nets taken off up front and the full reroute.

The clock mux balance ECO in ``eco/`` and its sign-off configuration
``signoff/tsc_eco.toml`` apply to the final database of release 1.0 only.
They stay in the tree but are not part of the build or CI.

``make views`` writes the hand-off views from the final database: the GDS
(merged by the ORFS ``do-gds`` step from our DEF), an abstract LEF, Liberty
timing models at SS, TT and FF in mode A, each written in an OpenROAD session
of its own that loads only that corner, the netlist, the SPEF, and the SDC of
each mode as read on the final database. The timing models are written from
the constraints without the input driving cell (``TIMING_VIEW`` is set), since
a model counts the driver into every arc and the chip adds its own.
