Lane port branch and grid
=========================

The lane was built again for the closure: the port registers, the clock gate at
the root, the SRAM column straps and the ADC bundle's clock buffer, from commits
d8e18a9 and 554b1b1 (``make final-lane lane-views-final``, 8 threads, detailed
routing at 8), then judged by ``signoff run signoff/fde_lane.toml``.

Port timing
-----------

Run 10 missed setup on 27 band inputs because the FF hold repair padded them with
BUFx2 chains that the SS budget could not carry. Three changes went into this run.

- Every register that alone meets or drives a port stands at its pin and is fixed
  before timing-driven placement (353 cells, registers and their output inverters).
- The least band input delay counts the top's fastest launch at FF (33 ps) against
  the 50 ps offset of R10: -17 ps for -40 ps, in the SDC and the sign-off budgets.
- fclk gets the data inputs' BUFx2 at its pin, so that all 17 pins of the ADC
  bundle load the top alike (2.1 fF against 0.7 fF before).

The first attempt stopped at global routing with worse setup than run 10::

    wns max -117.77
    tns max -1018.89
    [INFO RSZ-0032] Inserted 467 hold buffers.

    Startpoint: wt_addr[6] (input port clocked by clk_core)
                      565.0  847.6 ^ input external delay
     1    9.3   77.1   57.7  915.1 ^ hold6161/Y (BUFx2_ASAP7_75t_R)
     ...  eight BUFx2 ...
                            1264.6   data arrival time
                            -117.8   slack (VIOLATED)

At FF the port registers' leaves sat 35 ps after the reference register that the
input delay counts from, and the input path, with no common clock path, gets no
pessimism removal. With the hold margin that asked for about 78 ps of padding at
FF, which costs three to four times as much at SS, and the hold buffers spread
around the crowded south edge added their wires. Fixing the registers at their pins
had removed the long wire but not this.

The second attempt (commit 554b1b1) hangs each input port register, after the tree
is built, on a leaf buffer of its own that takes the clock two stages further up the
tree (141 registers on 10 leaves), about 25 ps ahead of the lane's mean. On the same
placement:

.. list-table::
   :header-rows: 1

   * - global route
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - hold buffers at the clock tree / global route
   * - port registers at their pins
     - -117.8
     - -1,018.9
     - +9.7
     - 524 / 467
   * - and their own early leaves
     - -0.25
     - -0.28
     - -5.0 (FF, wt_data_q[59]_reg to u_weighting.bank_data[59]_reg)
     - 390 / 22

The detailed route of the first attempt was stopped after 15 minutes and the run
went on from the clock tree.

Clock and grid
--------------

The root clock gate is now an SLVT ICGx3. The tree's latency at the clock-tree stage
fell from 234.6 to 342 ps (run 10) to 209.0 to 311.2 ps. The extreme points are
still SRAM clock pins on the tree builder's macro branch.

The M5 power pins are now 0.216 um pairs every 2.688 um, with five narrow pairs over
the west SRAM column (31 pins a net). The flow's estimate for this grid was 0.41%
on both nets, against 1.85% and 1.99% in run 10's sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - notes
   * - placement
     - 0 (worst +6.9)
     - n/a
     - 9,914 um2 (57%), 353 port cells fixed at their pins
   * - clock tree
     - 0 (worst +0.3)
     - +11.4 (SS)
     - 390 hold buffers, 141 port registers on 10 early leaves
   * - global route
     - -0.25
     - -5.0 (FF)
     - 22 more hold buffers, no overflow, 412 s
   * - detailed route
     - n/a
     - n/a
     - 4,149 s at 8 threads, no violation left (12,673, 1,701, 1,233, 108, 19, then 0)
   * - final (SPEF, SS only)
     - -3.4
     - +27.6 (SS)
     - 10,110 um2 (58%)

Sign-off on the final database gave ``SIGNOFF FAIL fde_lane`` with 26 checks passed.
The static drop is 0.41% on both nets (2.86 and 2.87 mV, against 7 mV), so the IR
rows of record 10 are gone. The rtl check passed in the full run, with 436 of 22,826
points resting on random cycles as before, so its 'tool:' row of record 10 is gone
too. DRC, LVS, routing, electrical, clocks, gatesim and mutants pass. Only slack
misses::

    fail setup/func/SS: -0.003431 ns, u_weighting.u_control.swap_target[0]_reg/QN to u_weighting.bank_address[9]_reg/D; 3 of 14705 endpoints
    fail output_setup/func/SS: -0.004288 ns, ce_data[31]_reg/QN to ce_data[31]; 1 of 126 endpoints
    fail hold/func/FF: -0.025065 ns, ctl_start_count[15] to u_control.start_count[15]_reg/D; 137 of 14668 endpoints
    fail hold/func/TT: -0.012508 ns, ctl_enable to u_control.enable_q_reg/D; 16 of 14668 endpoints
    fail hold/shift/FF: -0.034458 ns, scan_in[1] to u_control.start_count[23]_reg/SI; 5 of 7564 endpoints

The port inputs now meet setup at SS (run 10: -71.3 ps on 27). The FF hold misses
are band inputs whose registers are not alone on their port (an enable or a mux in
front), so they stay on the tree's ungated branch. That branch reaches them through
13 delay buffers that the tree builder put in to match the gated branch, 52 ps after
the reference register at FF, and the repair at global routing left them just short
once routed.

ECO stage
---------

The ECO stage (``make eco-lane``, 8 threads) then ran on this database. Its repair
found 4 setup and 220 hold endpoints at SS and FF, made 363 cell changes and marked
729 nets for rerouting::

    before: slow {max -4.4 min 0.5} fast {max 171.4 min -24.8} count {max 4 min 137}
    [WARNING RSZ-0075] makeBufferedNet failed for driver ce_data\[31\]_reg/QN
    363 cell changes, 729 nets to reroute
    [ERROR DRT-1231] Pin u_weighting.bank_data\[22\]_reg/SE does not have access point
    round 1 stopped on DRT-1231, rerouting 1 more nets: scan_enable_0_24

After the retry, detailed routing fell only slowly: 3,911, 2,274, 2,204, 1,914,
1,780, 1,658, 1,626, 1,569, 1,521, 1,487, 1,455, and 1,428 in the tenth iteration.
It was stopped there, 88 minutes into the stage. The same script had routed clean
on run 10's lane in a trial (93 hold buffers). Where this run's violations lie was
not read, since the router writes its report only at the end. The lane's sign-off
figures above are those of its routed database (6_final), and sign-off reads that
database by default until the ECO converges.

Own checks on the final database: SLVT 0.7%, floorplan and scan targets, scan shift
through all six chains, four-state reset, and each check's bad case fails as
intended.
