CI without timing-driven placement
==================================

CI took 28.8 minutes at commit ``605ad8c``, against an aim of 20. Global
placement was 15 of them. We timed the stage three ways on the same
database (``2_scan.odb`` of the development build), two threads each, side
by side and beside a routing run:

=====================================  ==========  ===========
``global_placement`` options           time (s)    peak memory
=====================================  ==========  ===========
``-timing_driven -routability_driven``  1,082       1.3 GB
``-routability_driven``                 67          1.0 GB
none                                    57          0.6 GB
=====================================  ==========  ===========

Nearly all of the stage is the timing-driven repair. It gains little from
threads: the same stage took 912 s at eight threads in the last CI run and
1,082 s at two here. The repair resizes cells and buffers nets for slack, and
CI judges constraints, taps, supplies, SRAM placement and the floorplan and
scan rules, none of which reads slack. CI therefore places with
``-routability_driven`` alone (``PLACE_TIMING_DRIVEN=0``), in a build folder
of its own (``build/ci_flow``), so that its databases never stand in for
the sign-off flow's. ``make signoff`` and every other target keep the
timing-driven passes.

Result
------

``.ci/run`` in a clean clone with an empty HOME passed in 957 s (16.0
minutes), while a clock-tree and global-routing run and a placement run
shared the machine:

==========================================  =========  =========
part                                        before     after
==========================================  =========  =========
bench and mutants, beside synthesis         6 min      6.9 min
floorplan, grid and scan swap               1.1 min    1.6 min
global placement                            15.2 min   1.2 min
scan stitching                              1.3 min    1.4 min
mode checks, early sign-off, floorplan      5.1 min    5.0 min
total                                       28.8 min   16.0 min
==========================================  =========  =========

On the landed commit ``96a4b59`` a clean clone with an empty HOME passed
in 861 s (14.4 minutes) on an idle machine: bench beside synthesis 5.9
minutes, the floorplan stages 1.5, global placement 1.0, scan stitching
1.4 and the last checks 4.6.

Every check that CI ran before ran again and passed. The floorplan check
now counts 16 SLVT cells of 65,071 (0.0%), since without the repair no cell
is swapped, where the timing-driven placement gave about 1%. That share is
judged at sign-off on the routed design.
