Closure by mode
===============

One layout and one clock tree close ``func_a``, ``func_b`` and ``shift``.
The figures below are the worst slack of each path class on the final
database of run ``2026-12-24-release-1.2`` with its extracted parasitics, one
OpenROAD session a mode and corner, as written by ``make closure-report``
(``scripts/report_closure.tcl``). Setup is judged at SS and hold at SS and
FF, with 5% OCV and the locked uncertainties. The whole-design figures equal
those of the sign-off command in the same run.

Where each mode closed
----------------------

======  ==============  =============================  ============  ============
mode    setup SS (ps)   worst setup class              hold SS (ps)  hold FF (ps)
======  ==============  =============================  ============  ============
func_a  +28.1           core registers                 +34.3         +8.0
func_b  +351.4          core registers                 +34.3         +8.0
shift   +338.9          from the source clocks         +34.3         +8.0
======  ==============  =============================  ============  ============

Mode A is the only one that binds setup. Its worst path runs in the
correction filter, from the window's tap registers into a lane's sum
register, and mode B sees the same path with 333 ps more period. In shift
every register runs on ``scan_clk`` at 10 ns, so the worst setup path is a
crossing: the state of the ``clk_b`` gate's interlock reaching the switch
control's synchroniser, which a ``set_max_delay`` of one ``clk_a`` period
bounds. The worst hold at FF is the same in all three modes, the averager's
write data into the power SRAM (``u_avg_pow``).

Port paths
----------

Each interface's worst setup at SS and hold at SS and FF, in ps:

=======================  ================  ================  ================
interface                func_a            func_b            shift
=======================  ================  ================  ================
converter inputs         +270.3 / +84.7    +443.6 / +84.7    +7713.5 / +72.6
                         / +29.2           / +29.2           / +21.6
output to the DDC        +409.7 / +98.6    +603.0 / +98.6    +7806.7 / +101.0
                         / +47.6           / +47.6           / +49.5
AHB inputs               +581.8 / +61.7    +581.8 / +61.7    +7269.2 / +154.3
                         / +22.5           / +22.5           / +91.0
AHB outputs              +1169.9 / +164.6  +1169.9 / +164.6  +7824.6 / +74.1
                         / +80.5           / +80.5           / +13.6
scan inputs              not timed         not timed         +7735.4 / +56.1
                                                             / +15.5
scan outputs             not timed         not timed         +7785.0 / +93.9
                                                             / +44.7
core reset (setup only)  +900.4            +900.4            +900.4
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
core registers                    +28.1 / +34.3    +351.4 / +34.3   +9028.1 / +34.3
                                  / +8.0           / +8.0           / +8.0
AHB registers                     +1779.1 / +47.6  +1779.1 / +47.6  with the core
                                  / +19.5          / +19.5
core to AHB, setup only           +530.0           +863.3           with the core
AHB to core, setup only           +617.1           +950.4           with the core
source clocks' registers          +338.9 / +52.8   +380.6 / +52.8   +338.9 / +52.8
                                  / +22.2          / +22.2          / +22.2
================================  ===============  ===============  ===============

The crossings between the core and the AHB domain have a ``set_max_delay``
of one core period and no hold check. In shift both domains run on
``scan_clk`` and form one class.
