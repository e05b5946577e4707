Second sign-off run
===================

``make signoff SIGNOFF_ARGS=--record`` was started at 19:30 in a fresh clone
of commit ``605ad8c`` with an empty build folder, to pass in one go. It
stopped in detailed routing at 22:02, and it was resumed from there on commit
``2fa57dc``, which changes only the two scripts that call the router. Every
stage before detailed routing kept its content stamp, so each stage ran the
files of ``2fa57dc``. The sign-off command then failed on two checks, both
caused by the removal of the port buffers of ``clk_a`` and ``clk_b`` in this
run's flow. That removal is undone in commit ``d767f4e``. The run is
therefore not the uninterrupted pass that closure asks for.

What changed from the clean sign-off run
----------------------------------------

* Global routing repairs setup with a 20 ps margin. It reached +20.2 ps with
  7 buffers, and after routing and extraction func_a came in at +8.2 ps, so
  the ECO had nothing to repair in any mode.
* The ECO round runs from ``flow/eco_round.sh``. After DRT-1231 a round starts
  again from its input with the pin's net unrouted, and its fourth attempt
  routes every net. Open nets or router markers fail the round. Detailed
  routing also fails on any marker left. None of these paths was exercised
  in this run, since no net needed routing in the ECO.
* ``clk_a`` and ``clk_b`` had no port buffer (see Clock tree below).

Why the first attempt stopped
-----------------------------

Detailed routing was wrapped in ``tee -variable`` to read the router's count
of markers. ``tee`` runs its command as a list, without substitution, so the
router got ``$::env(REPORT_DIR)/route_drc.rpt`` as written and stopped at its
fifth iteration when it could not open the marker file:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4.
   [ERROR ODB-0269] Unable to open $::env(REPORT_DIR)/route_drc.rpt-5.rpt to write markers

Commit ``2fa57dc`` builds the command as a list for ``tee``, in detailed
routing and in the ECO, whose route had the same fault but had not run since
it was written. The resumed routing ended with 18,609, 2,690, 1,697, 35, 4, 4
and 0 violations in 80 minutes on eight threads, part of it beside a CI run.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 661 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_a, clk_b
   FAIL  clocks       18 of 21 items passed, 1154 s
           fail tree/func_a: clk_a, clk_b: drives 4 registers with no tree between
   SIGNOFF FAIL tsc (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them slack, ir, drc, lvs, gatesim and the
mutants. The two failures both come from the missing port buffers: the
electrical check wants a buffer or pad at every port that switches, and the
clocks check does not accept the four synchroniser flops on each source
clock without a buffer before them.

==============  ===============  ===============
mode            setup SS (ps)    hold FF (ps)
==============  ===============  ===============
func_a          +8.2             +7.1
func_b          +331.5           +7.1
shift           +365.7           +3.0
==============  ===============  ===============

Static drop 2.16% (15.1 mV) at 94.6 mW, 69,693 placed cells, 0 DRC
violations beyond the stock classes. The worst hold in shift fell from +7.5
to +3.0 ps, still met.

The project's own scripts
-------------------------

The scan flush (eight chains), the four-state reset simulation, the
rate-switch simulation (of this commit, before the switch sequence changed),
the clock tree check and the floorplan check passed, the last with 69,693
cells, 1,486 of them SLVT (2.1%), and 54.5% of the core less the keep-out
after routing. ``make signoff`` exited with code 2, from the sign-off
command's verdict alone. The clock tree check read, with extracted wires:

===========  ==========  ===============  ==========  ==========================
mode         corner      insertion (ps)   skew (ps)   mux output rise/fall (ps)
===========  ==========  ===============  ==========  ==========================
func_a       SS          318.5            25.5        73.0 / 81.1
func_a       FF          216.2            21.1        42.7 / 45.5
func_b       SS          314.6            25.5        69.0 / 78.2
func_b       FF          214.2            21.1        40.7 / 44.1
===========  ==========  ===============  ==========  ==========================

Clock tree
----------

The clock tree check now prints the latest sink's clock path stage by stage.
In the development run (commit ``b108315``, placement estimates after the
tree, mode A at SS) the insertion of 348.4 ps split as follows:

==================================================  ===========  ===========
part                                                ps           rise-fall
==================================================  ===========  ===========
port to the buffer's output (BUFx4, 5.7 fF)         32.0         2.6
ICG of the source                                   16.1         1.4
OR of the two gated sources                         18.3         2.5
scan mux (AO22)                                     24.4         4.2
trunk buffer at the mux                             23.1         1.3
111 um of trunk and the buffer at the centre        53.2         5.9
tree root and four levels                           137.0
SRAM clock buffer and pin                           44.3
==================================================  ===========  ===========

The last column is how much later the falling edge arrives than the rising
one, per stage. It adds up to the duty-cycle distortion at the mux output
(10.7 ps), which is what shortens the low phase in mode A.

The port buffers of ``clk_a`` and ``clk_b`` were the one part whose cause
was plain: each drives only the mux gate and four flops within 10 um of its
pin. Without them the insertion fell by 18 ps and the distortion at the mux
output by 2.6 ps, but sign-off requires a buffer at every port that
switches, so they are back. The next candidates are the trunk's 111 um wire
(53 ps, and the largest share of the distortion), for which a wider rule on
that net is the obvious fix, and the mux cells themselves, whose four
non-inverting stages could become two inverting ones. Neither was tried.

Not checked
-----------

The rate-switch simulation on the netlist came after this run's commit. Run
afterwards on this database (``scripts/run_switch_netlist`` of commit
``d767f4e``, extracted wires), it gave a shortest low phase of 492.3 ps at SS
and 497.4 ps at FF in mode A, against 500 ps, and output back within 51
cycles. With the port buffers back the SS figure returns to about 490 ps. The drc check sampled its default windows.
The ECO's retry after DRT-1231 and its full reroute have no run that
exercised them. Its routing path was tried once afterwards, outside make:
``flow/eco_round.sh`` of this commit in func_a on this run's routed
database, with the hold repair's margin raised to 12 ps in a copy of
``flow/eco.tcl`` so that it had something to route. It inserted one hold
buffer, routed two nets again, and the router went 11, 11, 11, 0 violations
over the whole die in 37 minutes on eight threads. The round read the count
from the log and passed its open-net and marker checks (exit code 0).
