Closure by mode
===============

One layout and one clock tree close ``func_a``, ``func_b`` and ``shift``.
The figures below are the worst slack of each path class on the ECO's final
database of run ``2026-12-25-release-1.4`` with its extracted parasitics, one
OpenROAD session a mode and corner, as written by ``make closure-report``
(``scripts/report_closure.tcl``). Setup is judged at SS and hold at SS and
FF, with 5% OCV and the locked uncertainties. The whole-design figures equal
those of the sign-off command in the same run.

Where each mode closed
----------------------

======  ==============  =============================  ============  ============
mode    setup SS (ps)   worst setup class              hold SS (ps)  hold FF (ps)
======  ==============  =============================  ============  ============
func_a  +27.8           core registers                 +34.3         +8.0
func_b  +351.1          core registers                 +34.3         +8.0
shift   +338.4          from the source clocks         +34.3         +8.0
======  ==============  =============================  ============  ============

Mode A is the only one that binds setup. Its worst path runs in the
averager, from the sample register ``x_re`` into the tone-referenced
accumulator ``re_ref_im_low``, and mode B sees the same path with 333 ps
more period. In release 1.2 the worst path of mode A ran in the correction
filter, from the window's tap registers into a lane's sum register, with
0.3 ps more slack. In shift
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
converter inputs         +269.7 / +85.9    +443.0 / +85.9    +7713.4 / +74.3
                         / +30.1           / +30.1           / +23.0
output to the DDC        +409.1 / +99.1    +602.4 / +99.1    +7806.4 / +101.7
                         / +48.2           / +48.2           / +50.1
AHB inputs               +581.8 / +61.6    +581.8 / +61.6    +7269.9 / +153.9
                         / +22.3           / +22.3           / +90.4
AHB outputs              +1169.7 / +164.5  +1169.7 / +164.5  +7823.7 / +74.4
                         / +80.5           / +80.5           / +14.0
scan inputs              not timed         not timed         +7735.5 / +57.8
                                                             / +16.8
scan outputs             not timed         not timed         +7784.7 / +94.6
                                                             / +45.3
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
core registers                    +27.8 / +34.3    +351.1 / +34.3   +9027.8 / +34.3
                                  / +8.0           / +8.0           / +8.0
AHB registers                     +1779.0 / +47.6  +1779.0 / +47.6  with the core
                                  / +19.5          / +19.5
core to AHB, setup only           +530.0           +863.3           with the core
AHB to core, setup only           +617.1           +950.4           with the core
source clocks' registers          +338.4 / +54.7   +376.4 / +54.7   +338.4 / +54.7
                                  / +22.0          / +22.0          / +22.0
================================  ===============  ===============  ===============

The crossings between the core and the AHB domain have a ``set_max_delay``
of one core period and no hold check. In shift both domains run on
``scan_clk`` and form one class.
