Closure by mode
===============

One layout and one clock tree close ``func_a``, ``func_b`` and ``shift``.
The figures below are the worst slack of each path class on the final
database of run ``2026-12-23-release`` with its extracted parasitics, one
OpenROAD session a mode and corner, as written by ``make closure-report``
(``scripts/report_closure.tcl``). Setup is judged at SS and hold at SS and
FF, with 5% OCV and the locked uncertainties. The whole-design figures equal
those of the sign-off command in the same run.

Where each mode closed
----------------------

======  ==============  =============================  ============  ============
mode    setup SS (ps)   worst setup class              hold SS (ps)  hold FF (ps)
======  ==============  =============================  ============  ============
func_a  +21.3           core registers                 +35.5         +12.3
func_b  +344.6          core registers                 +35.5         +12.3
shift   +326.6          from the source clocks         +35.5         +2.6
======  ==============  =============================  ============  ============

Mode A is the only one that binds setup. Its worst path runs inside the
skew estimator, from ``op_multiply`` to ``ref_lost``, and mode B sees the
same path with 333 ps more period. In shift every register runs on
``scan_clk`` at 10 ns, so the worst setup path is a crossing: the state of
the ``clk_b`` gate's interlock reaching the switch control's synchroniser,
which a ``set_max_delay`` of one ``clk_a`` period bounds. The worst hold at
FF is a capture-buffer enable into its SRAM in both rate modes, and in shift
an AHB read-data output (``hrdata[21]``), whose output delay of 0 against
``scan_clk`` leaves it 2.6 ps.

Port paths
----------

Each interface's worst setup at SS and hold at SS and FF, in ps:

=======================  ================  ================  ================
interface                func_a            func_b            shift
=======================  ================  ================  ================
converter inputs         +272.4 / +86.0    +445.7 / +86.0    +7714.7 / +74.5
                         / +29.2           / +29.2           / +22.2
output to the DDC        +427.7 / +93.4    +621.0 / +93.4    +7825.6 / +95.1
                         / +44.9           / +44.9           / +46.1
AHB inputs               +493.9 / +73.2    +493.9 / +73.2    +7178.7 / +168.1
                         / +22.2           / +22.2           / +92.7
AHB outputs              +1118.0 / +145.2  +1118.0 / +145.2  +7775.3 / +52.4
                         / +71.3           / +71.3           / +2.6
scan inputs              not timed         not timed         +7725.9 / +56.4
                                                             / +17.6
scan outputs             not timed         not timed         +7767.9 / +102.6
                                                             / +50.0
core reset (setup only)  +872.0            +872.0            +872.0
=======================  ================  ================  ================

In function the scan inputs are held low and the scan outputs have only a
``set_max_delay`` without hold, so neither is listed there. The core reset
has no hold check in any mode, since it is released by the four
synchronisers.

Inside the block
----------------

================================  ===============  ===============  ===============
class (setup SS / hold SS / FF)   func_a           func_b           shift
================================  ===============  ===============  ===============
core registers                    +21.3 / +35.5    +344.6 / +35.5   +9021.3 / +35.5
                                  / +12.3          / +12.3          / +12.3
AHB registers                     +1612.1 / +52.9  +1612.1 / +52.9  with the core
                                  / +19.2          / +19.2
core to AHB, setup only           +444.5           +777.8           with the core
AHB to core, setup only           +616.7           +950.0           with the core
source clocks' registers          +326.6 / +53.1   +346.2 / +53.1   +326.6 / +53.1
                                  / +22.2          / +22.2          / +22.2
================================  ===============  ===============  ===============

The crossings between the core and the AHB domain have a ``set_max_delay``
of one core period and no hold check. In shift both domains run on
``scan_clk`` and form one class.
