Top first clock tree and route
==============================

The top of run 7 was taken through its own clock tree, global routing and detailed
routing on the lane of run 8 (``make final-top``, 4 threads, commit ec84b68). The
run was stopped in the tenth iteration of detailed routing, because the lane of run
8 had been superseded and the router had stopped converging.

::

    round 0 lane pins 386.3 lanes' registers 621.5 top's registers 607.5 offset 14.0
    clk_core mean arrival: lanes' registers 639.9 ps, top's registers 546.5 ps
    clk_core at u_lane0/clk_core 424.0 ps      (lanes 0 to 3)
    clk_core at u_lane4/clk_core 386.1 ps      (lanes 4 to 7)
    [INFO RSZ-0048] Inserted 3 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 1029 hold buffers.

The balance loop met its 20 ps target before repair, but ``repair_design`` then
found the west half of the lane trunk longer than its 178 um wire limit and
buffered it, so lanes 0 to 3 came 38 ps later than lanes 4 to 7 and the top's
registers ended 93 ps before the lanes' mean. Two fixes went into the next run:
the trunk's segments are at most 170 um, and ``repair_design`` runs before the
balance loop. The insertion to a lane pin, about 390 ps, is already 130 ps over the
260 ps that the plan gives the top (scan mux 82 ps, port buffer 45 ps and five
trunk buffers).

Global routing had no overflow (M4 10%, M6 8%) and a WNS of -0.9 ps. Detailed
routing left these violations after each iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations
     - 7,948
     - 1,127
     - 751
     - 303
     - 265
     - 261
     - 259
     - 250
     - 246

Iteration 0 took 35 minutes at 4 threads. Since the count fell by a few a round from
the fourth iteration on, the top's router now stops at ten iterations and runs at 8
threads, and what is left is listed. The violations were not read, because the run
was stopped before it wrote its report.
