ECO retry test
==============

No sign-off run has needed the ECO's retry after DRT-1231 or its full
reroute, so ``tests/eco/run_eco_retry`` makes a round take them. It runs
one round of ``flow/eco_round.sh`` (mode func_b) on a routed database with
``tests/eco/openroad_stub`` in place of ``openroad``: the round's first
routing sessions get a router (``tests/eco/stub_router.tcl``) that stops
with DRT-1231 at the scan-enable pin of a flop with an indexed name, in the
form the kit's router prints, and later sessions get the kit's router. One
signal net of the input loses its wires first, so that the round has
something to route. The script then checks the exit code, the unroute list,
the DRT-1231 line and the listed net in each failed attempt, the listed
nets taken off up front in the last attempt, and the full reroute in the
fourth.

All three runs read the routed database of the release run
(``build/flow/5_2_route.odb`` of ``2026-12-23-release``), with the scripts
of commit ``1956cdf`` (unchanged since) and this test. Each names its
thread count below.

Three stops, then the full reroute
----------------------------------

``THREADS=7 tests/eco/run_eco_retry ... 3``, from 10:24 to 12:06:

.. code-block:: text

   eco: DRT-1231 at u_ahb_slave/cdc_addr\[0\]$_SDFFE_PP0P_/SE, net net5421 goes unrouted in the next attempt
   eco: DRT-1231 at u_ahb_slave/cdc_addr\[10\]$_SDFFE_PP0P_/SE, net net5420 goes unrouted in the next attempt
   eco: DRT-1231 at u_ahb_slave/cdc_addr\[11\]$_SDFFE_PP0P_/SE, net net5421 goes unrouted in the next attempt
   eco: net5421 routed again
   eco: net5420 routed again
   eco: net5421 routed again
   eco: every net routed again
   eco: 69133 nets routed again
   run_eco_retry: PASS: 3 stops, 3 nets listed, routed in attempt 4

Each failed attempt took about 2.5 minutes. The fourth routed all 69,133
nets again from the global routes in 82 minutes, with 18,792, 2,713,
1,734, 46, 5, 5 and 0 violations, the counts of the flow's own detailed
routing, and ended with no open net and no marker (peak 26.8 GB). Two of
the stub's flops share a scan-enable net, so that net stands twice in the
list; the second removal finds no wire and does nothing.

Four stops: the round fails
---------------------------

``THREADS=6 tests/eco/run_eco_retry ... 4``: the fourth attempt also
stopped, after taking every net's wires off, and the round failed as it
must, and so did the test:

.. code-block:: text

   eco: func_b: the router stopped in all 4 attempts
   run_eco_retry: FAIL: the round exited with 1

One stop, then the kit's router
-------------------------------

``THREADS=14 tests/eco/run_eco_retry ... 1``, alone on the machine, from
12:10 to 12:46: the first attempt stopped and listed ``net5421``, and the
second took that net and the cut net off and routed them with the kit's
router, which walks the whole die in each iteration even for two nets. It
went 19, 12, 13 and 0 violations in 23 minutes (peak 29.5 GB), and the
round passed its open-net and marker checks:

.. code-block:: text

   eco: net5421 routed again
   eco: 2 nets routed again
   run_eco_retry: PASS: 1 stops, 1 nets listed, routed in attempt 2

A first try of this case, on 6 threads beside the sign-off run's placement,
was stopped in the router's second iteration before that run began
detailed routing, since two routers do not fit in the machine's memory.
