make signoff from a clean checkout (runs 15 and 16)
===================================================

``make signoff`` ran once, in one command, on a fresh clone of commit 4e45b8a with an
empty ``build/``: the lane to GDS (run 15), the lane's sign-off while the top was
built on the lane's final views (run 16), then the top's sign-off, every own check,
and the hand-off views with their read-back. Placement and repair ran at 8 threads
in the lane and 4 at the top, detailed routing at 8 in both, sign-off at 8 (lane)
and 14 (top). It started at 14:25:01 and ended at 20:53:08 UTC, 6 h 28 min, and
exited with "make signoff: not signed off". This run is the base of release 1.0
(README, Release 1.0).

Changes in this run
-------------------

- Shift-mode hold is repaired in a stage of its own (``6_2_shift``) after the
  functional repairs at global routing. The session reads the shift SDC at FF only.
  OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so with
  ``scan_en`` held at its port, 6,600 of the lane's 7,153 registers went untimed in
  shift mode and the mean clock arrival took a reference 92 ps later than sign-off's.
  The session therefore holds ``scan_en`` at the scan enable pins instead of its port,
  which gave the same mean arrival as sign-off (159.99 ps at FF on run 12's lane).
- A lane register behind one gate of its own (an enable or mode mux) counts as a
  port register and gets an early leaf (173 registers, 141 before).
- The top's lane_in pipeline registers take a 200 um lead (80 before), since in
  run 13 they were clocked up to 93 ps ahead of the top's mean arrival and lane 7's
  west side kept -26.1 ps against +192.7 ps on its lane side.
- ``make signoff`` runs the lane's sign-off while the top builds and prints the
  time of each stage.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - lane (s)
     - top (s)
   * - synthesis
     - 124
     - 47
   * - floorplan, ports, grid, scan
     - 133
     - 247
   * - placement
     - 422
     - 636
   * - clock tree
     - 155
     - 215
   * - global route and repair
     - 681
     - 1,261
   * - shift-mode hold
     - 196
     - 259
   * - detailed route
     - 4,996
     - 4,327
   * - final, GDS, picture
     - 147
     - 99
   * - sign-off
     - 2,664 (beside the top's build)
     - 4,357 (alone, 14 cores; DRC took 72 minutes of it)
   * - own checks, both levels
     - about 3,600 after the top's sign-off
     - (the same run)

Lane (run 15)
-------------

The lane routed clean (12,811, 1,579, 1,112, 93, 7, 7, then 0 violations). The
shift-mode stage took the lane's shift hold at FF from -29.5 to -3.4 ps with 41
hold buffers and stopped there (RSZ-0064). Sign-off gave ``SIGNOFF FAIL fde_lane``
with 25 checks passed::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 6 pins over; worst place4790/A 0.3828 ns (at most 0.32), u_weighting.bank_data[10]_reg/SI 0.3744 ns (at most 0.32)
    FAIL  slack        34 of 40 items passed
          fail hold/func/SS: -0.001035 ns, ctl_start_count[10] to u_control.start_count[10]_reg/D; 4 of 14668 endpoints miss
          fail setup/func/SS: -0.013945 ns, u_weighting.u_control.swap_target[0]_reg/QN to u_weighting.bank_address[12]_reg/D; 3 of 14705 endpoints miss
          fail hold/func/TT: -0.015044 ns, wt_data[22] to wt_data_q[22]_reg/D; 76 of 14668 endpoints miss
          fail hold/func/FF: -0.03081 ns, wt_data[22] to wt_data_q[22]_reg/D; 167 of 14668 endpoints miss
          fail hold/shift/FF: -0.003297 ns, wt_data_q[2]_reg/QN to u_weighting.bank_data[43]_reg/SI; 1 of 7564 endpoints miss

Shift hold went from -34.5 ps on 5 endpoints to -3.3 ps on 1, and the output setup
miss of run 12 is gone. The band input hold got worse. The early leaves are taken
two buffer stages above the tree's leaves, which here is a buffer of the tree's
third level in the middle of the lane, and the wire from it to the leaf buffers at
the south edge costs 72.7 ps at FF::

     13   43.4170    0.0099    0.0158    0.1097 ^ clkbuf_2_1_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
     16   10.5536    0.0184    0.0727    0.1824 ^ port_clock_buffer_3/Y (BUFx8_ASAP7_75t_SL)
                    0.0186    0.0010    0.1834 ^ wt_data_q[22]_reg/CLK (SDFHx1_ASAP7_75t_R)

The port registers are then clocked 40 ps after the reference register at 143.7 ps,
not ahead of it. The early branch needs a driver of its own near the pins, taken
from a tree level by its arrival rather than by its depth.

The slew misses are on the outputs of port registers (``kp_q``, ``wt_data_q``), which
stand at the south edge and drive their loads far up the lane and the next scan
flop from a QN pin. The repair could not buffer those nets. A buffer placed on each
port register's internal loads before global placement (a trial at placement and
global routing on run 12's scan database) took the worst QN slew from 298 to 122 ps,
but not the setup miss of that trial, which came from a launch clock 55 ps late; it
is not part of this run.

At global routing the setup repair reached +0.1 ps, and after the hold repair and
legalization the estimate read -54.0 ps on ``ce_data[22]_reg`` to the weighting's
product sums (QN slew 298 ps on a 50 um wire). The extracted final report read
-13.9 ps.

Top (run 16)
------------

The top took the final views of run 15's lane from its floorplan on. Global routing
and repair ended at +4.3 ps of setup and +5.2 ps of hold (1,756 hold buffers). The
shift-mode stage took the top's shift hold at FF from -24.9 to +7.3 ps with 274
cells. Detailed routing ended clean (7,478, 811, 507, 29, then 0 violations), so the
keep-out violation of run 13 is gone. The final report, with SPEF at SS only, read
-78.6 ps on ``sym6_ready``, and sign-off -29.0 ps on the same path.

Sign-off gave ``SIGNOFF FAIL fde_top`` with 21 checks passed; gatesim and routing
failed only on their pending rows of record 13, under which nothing fails any more. Its misses, besides those under DRC below::

    OPEN  slack        38 of 42 items passed
          fail setup/func/SS: -0.02895 ns, sym6_ready to u_lane6/sym_ready; 7 of 10988 endpoints miss
          fail hold/func/FF: -0.008129 ns, u_band4.gen_align.done_line[1]_reg/QN to u_band4.gen_align.done_line[2]_reg/D; 4 of 10972 endpoints miss
          fail hold/shift/TT: -0.001777 ns, scan_in[40] to u_scan_pipe6.lane_in[4]_reg/D; 1 of 6415 endpoints miss
          fail hold/shift/FF: -0.003909 ns, scan_in[40] to u_scan_pipe6.lane_in[4]_reg/D; 4 of 6415 endpoints miss
    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 74.395 ps (at most 60), u_engine.noise_var[5]_reg/CLK; 9 of 4606 pins over
    OPEN  rtl          5 of 6 items passed
          fail registers: 21 of 4573 registers' next states differ from the RTL: u_engine.u_datapath.u_reciprocal.newton_pair[15], ...

The setup miss is caused by this run's new stage. Two of the five buffers on each
``sym_ready`` input are hold buffers that the shift-mode stage added, since in shift
mode the top times the lane pins against views written for functional mode::

                      330.0  941.2 v input external delay
     1    0.6   10.6   28.2  971.6 v hold6612/Y (BUFx2_ASAP7_75t_R)
     1    0.5   10.4   28.0  999.5 v hold6011/Y (BUFx2_ASAP7_75t_R)
     1    0.6   10.8   28.2 1027.8 v hold6613/Y (BUFx2_ASAP7_75t_R)
     1    0.5   10.5   28.1 1055.9 v port_buffer_sym6_ready/Y (BUFx2_ASAP7_75t_R)
     1    1.7   16.5   32.0 1087.9 v hold6012/Y (BUFx2_ASAP7_75t_R)

From commit 929a491 the stage takes the hold checks from functional ports and lane
pins out, and repairs only the scan paths. On this run's global route it then starts
at -3.9 ps instead of -24.9 ps and adds 149 cells instead of 274, whose chains end at
scan inputs (137 of them in chains, 5 at SI pins, 7 at scan port buffers); on run
15's lane nothing changes. That version has not been through a full run.

Lane 7's scan pipeline inputs, -26.1 ps in run 13, now pass with the 200 um lead,
and shift hold went from -16.1 ps on 15 endpoints to -3.9 ps on 4. Electrical,
macros, IR (0.73% and 1.10%, unchanged), LVS, routing, mutants, coverage, bench and
gatesim pass. The gatesim row of record 13 no longer fails, with the testbench of
this commit: the top's reset pipeline in this netlist powers up in another state.

The top's DRC ran on 430 of its 2,146 windows in 72 minutes at 14 cores::

    FAIL  drc          3 of 6 items passed, 4347 s
          fail rule/M4.S.2: 72 of 'Min. horizontal spacing between M4 : 40nm' at (157.80, 126.11) in fde_top, ... and 69 more; stock blocks have none
          fail rule/M4.W.3: 3602 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (157.98, 126.10) in fde_top, ... and 3599 more; stock blocks have none
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x64

The first marker lies at lane 1's (61.0, 76.1) um, the lower left corner of its
weight bank ``u_weighting.u_bank0`` (a fakeram_256x64 at x = 60.932 um, R0, pins on
its west edge on M4). The SRAM cells are empty in the lane's GDS. The lane's own DRC
takes their LEF pins and passes; the top's takes LEF pins only for its own black
boxes, the CE stores, so the lane's M4 wires end on nothing there. Whether every one
of the 3,674 markers lies on such a pin was not checked, and giving the top's
configuration the pins of the lanes' SRAMs was not tried. The M5.AUX.3 markers of
record 11 at the lane row are gone.

Own checks and hand-off
-----------------------

Every own check ran on the final databases, in this order::

    PASS four-state, 623 s
    PASS four-state-bad, 657 s
    PASS scan-shift-lane, 138 s
    PASS scan-shift-lane-bad, 143 s
    PASS scan-shift-top, 1535 s
    PASS check-floorplan, 180 s
    PASS check-floorplan-bad, 169 s
    PASS check-floorplan-top, 4 s
    PASS check-floorplan-top-bad, 3 s
    PASS check-vt-lane, 5 s
    PASS check-vt-top, 3 s
    PASS check-vt-bad, 1 s
    FAIL flat-timing: hold at fast in func, hold at fast in shift, setup at slow in func
    FAIL clock-table: slow capture_skew, slow top_route_skew, slow core_insertion
    make signoff: not signed off
    make signoff ended 2026-12-21 20:53:08 UTC

All 52 chains shift (lane chains of at most 1,345 flops, top chains of 1,106 to
1,116). SLVT is 0.7% of the lane's cells and 0.0% of the top's. The floorplan and
scan targets pass at both levels. Flat timing fails: functional setup -38.3 ps at SS on
``sym6_ready`` to lane 6's output FIFO (the top's padded inputs), functional hold
-8.1 ps at FF on the band path of sign-off, and shift hold -18.8 ps at FF on the
scan outputs of lane 0's pipeline registers (-10.3 ps in record 13).

The table of items 4 and 5 at SS and FF (``make clock-table``)::

    corner part      fclk_ins capt_skew top_route  core_ins core_mean core_regs  result
    slow   u_lane0      231.7      47.2      15.0     644.2     567.1      6752  FAIL core_insertion
    slow   u_lane1      232.6      46.4      15.7     641.6     564.8      6752  FAIL top_route_skew,core_insertion
    slow   u_lane2      232.5      48.5      15.7     650.6     572.8      6752  FAIL top_route_skew,core_insertion
    slow   u_lane3      239.1      49.6      19.6     645.0     568.0      6752  FAIL top_route_skew,core_insertion
    slow   u_lane4      235.4      54.4      21.1     613.6     540.0      6752  FAIL capture_skew,top_route_skew,core_insertion
    slow   u_lane5      234.8      48.7      15.1     596.0     525.5      6752  FAIL top_route_skew,core_insertion
    slow   u_lane6      234.6      47.7      14.9     627.1     552.0      6752  FAIL core_insertion
    slow   u_lane7      240.8      53.9      21.2     623.4     548.8      6752  FAIL capture_skew,top_route_skew,core_insertion
    slow   top              -         -         -     628.4     562.4      4606  FAIL core_insertion
    slow   all      clk_core skew across partitions 47.3  PASS
    fast   u_lane0      124.7      19.0       3.1     442.3     389.1      6752  PASS
    fast   u_lane1      125.3      19.5       3.6     439.8     387.1      6752  PASS
    fast   u_lane2      125.2      20.1       3.9     448.0     394.0      6752  PASS
    fast   u_lane3      129.1      23.8       7.1     442.7     389.6      6752  PASS
    fast   u_lane4      125.8      25.7       7.5     410.8     362.2      6752  PASS
    fast   u_lane5      126.6      20.3       3.7     393.5     348.5      6752  PASS
    fast   u_lane6      126.4      19.8       3.2     424.2     373.8      6752  PASS
    fast   u_lane7      130.1      22.9       7.5     420.7     370.9      6752  PASS
    fast   top              -         -         -     390.9     341.2      4606  PASS
    fast   all      clk_core skew across partitions 52.8  PASS

Item 5 improved from 685.8 to 650.6 ps at SS but fails in every partition; the top's
registers sit 7.5 ps from the lanes' mean at SS and 37.0 ps at FF (R10, 50 ps). Item
4 fails at SS: capture skew 54.4 ps in lanes 4 and 7 and the top route's share
21.2 ps in six lanes.

The hand-off views of both levels were built and read back (``make handoff
handoff-readback``) from these databases. To save about 25 minutes, that command was
started in the same clone at the same commit once the top's sign-off had ended,
beside the own checks, and ``make signoff`` then found the views up to date. Every
view was read back::

    hand-off fde_lane abstract 22 s, slow 112 s, typical 114 s, fast 110 s
    hand-off fde_top abstract 17 s, slow 74 s, typical 74 s, fast 74 s
    fde_top abstract: CLASS BLOCK, 732.324 x 288.266 um, 499 signal pins on M4 M5, VSS on M7 (135 shapes), VDD on M7 (135 shapes)
    fde_top gds: top cell fde_top, 170 cells, bounding box 0.000 0.000 732.324 288.266 um inside the outline 732.324 x 288.266 um
    fde_lane func SS setup: worst -13.9 ps at u_weighting.bank_address[12]_reg/D, 3 endpoints below 0
    fde_lane func FF hold: worst -29.4 ps at wt_data_q[22]_reg/D, 172 endpoints below 0
    fde_top func SS setup: worst -28.5 ps at u_lane6/sym_ready, 7 endpoints below 0
    fde_top func FF hold: worst -8.9 ps at u_band4.gen_align.done_line[2]_reg/D, 5 endpoints below 0
    fde_top shift FF hold: worst -8.7 ps at u_scan_pipe5.lane_in[5]_reg/D, 8 endpoints below 0

The read-back's slacks lie within 1.4 ps of sign-off's in functional mode and 4.8 ps
in the top's shift mode. Its lane shift-mode hold (-76.4 ps on outputs) differs from
sign-off's because plain OpenSTA leaves the registers behind the lane's root gate
untimed in shift mode (integration notes, Hand-off views).

Gate-level failure of record 13
-------------------------------

Record 13's top netlist failed 7 of 12 gate-level tests from one random start
(``+verilator+rand+reset+2 +verilator+seed+2``). The cause is the simulation's start,
not the design. Sign-off's gate-level bench simulates the lanes from their RTL. In
that start the top's reset pipeline to lane 2 and the lane's reset nets power up
low, so the fclk reset synchronizer (``u_capture.u_chip_reset``, an asynchronous
clear) never sees a falling edge in a two-state, edge-triggered model and keeps its
power-up 1. The fclk side then leaves reset one edge early, its pair counter runs one
ahead, and every symbol of lane 2 is wrong. A probe bound into the lane showed it::

    final seed2: stage1 powers up at 1; rst_n rises at 37,170 ps, capture_chip_rst_n at 39,052 ps, stage2 at 151,960 ps
    final seed1: capture_chip_rst_n falls at 471 ps ... 5,176 ps, then stage1 rises at 151,960 ps, stage2 at 154,232 ps

The silicon clears the synchronizer by level (``DFFASRHQNx1`` with ``RESETN``), so no
allowed power-up state fails this way. The testbench now holds ``rst_n`` high for
16 cycles and low for 16 (the interface's minimum is 10), so that reset always
arrives as an edge (commit 1ff3d12). With it, the final and synthesized netlists of
record 13 pass all 48 runs of 12 tests from four starts each, the RTL passes, and
``signoff run --only bench,gatesim`` on record 13's top passes both. CI's bench,
mutant and coverage parts pass at both levels with the change.

A first version of that fix also moved the random ``sym_ready`` pattern, and lane 5
then lost one symbol right after 16 cycles of ``sym_ready`` low, in the RTL as well::

    DROP ...u_lane5.u_out_fifo 12932633 used 15 low_run 0 history ... hi141 lo16

The output FIFO counts its entries before the cycle's transfer, so 16 symbols that
arrive back to back during 16 low cycles leave no room for the 16th. The design
review's case R4 promises 16 lossless cycles. This is listed as a weakness; the RTL
is unchanged, and no test of the bench reaches that input pattern yet.

ECO stage on run 12's lane
--------------------------

The ECO stage was run again on run 12's routed lane (3 threads) to find why its
detailed routing does not converge. Its repair adds 360 BUFx2 hold buffers (the
tool's own message says one) and three threshold-voltage swaps, and marks 729 nets.
339 of the new buffers lie below y = 20 um, by the south ports, in rows 62 to 72%
full, and 160 of the 729 nets are port nets with their pins on M5 at the south edge.

.. list-table::
   :header-rows: 1

   * - trial
     - first iteration
     - worst layers
   * - ECO as in record 12 (stopped at iteration 10)
     - 3,911, then 1,428 at iteration 10
     - not read
   * - new cells kept off the straps, 4 um from ports and macros
     - 4,175 (stopped in iteration 1)
     - M4 end-of-line 630, M5 short 209, V4 cut spacing 203
   * - no change, only the DRT-1231 net rerouted
     - 64, all on M1 to M3
     - none on M4, M5 or V4

So the violations come from the changed nets, not from the router's set-up or the new
cells' places. That they lie on the south port nets, rerouted past the straps' via
stacks, is inferred from the layers; the router writes no violation map before its
end. Each route round starts with 20 minutes of pin access and 38 to 40 minutes of
the first iteration at 3 threads. A swap of threshold voltage now keeps its cell
locked and its wires (commit 7ec44a2); that saves about 10 nets here and has not been
through a full ECO route. The next attempt is to keep hold buffers off the south
port nets, which needs the port registers' early clock of the lane mended first.

Release verdict
---------------

``signoff run signoff/fde_lane.toml --release -D stage=6_final -j 4`` ran on the
clone's final lane while the top was built. Its verdict::

    FAIL  electrical   11 of 13 items passed
    FAIL  slack        34 of 40 items passed
    FAIL  rtl          3 of 6 items passed
          fail outputs: 2 of 121 outputs differ from the RTL: sym_data[9], sym_data[18]
          fail registers: 555 of 6268 registers' next states differ from the RTL: u_fft.u_after6.cosine[0], ...
          fail resets: 2 of 6237 registers' resets and sets differ from the RTL: u_capture.u_lane_reset.stage1, u_capture.u_lane_reset.stage2
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL fde_lane (not signed off): 25 passed; failed: rtl, slack, electrical

Electrical and slack fail as in the run above. The rtl check, which passed in the
run above on the same database with 436 of 22,826 points resting on random cycles,
fails here with 6 items instead of 7. The likely reading, not confirmed, is that
the release bars accept no comparison from random cycles, so the points that the
prover does not settle count as mismatches. Whether any of them is a real
difference was not found. The record check
passes, so the run's figures are within 2% of those that ``make signoff`` wrote to
``runs/signoff.csv``.

The top's ``--release`` run was not made. With open items on the pending list its
verdict is a failure by definition, and a second run of the top's DRC would have
taken another hour.

Not run or not judged
---------------------

- The top's ``signoff run --release``.
- The ECO stage (``FINAL_STAGE=6_final``), since it does not converge on the lane.
- A full run of the shift-mode stage as changed in 929a491, and of the testbench of
  1ff3d12 in the top's full sign-off (its bench and gatesim parts ran on record 13's
  top).
- The trial of a buffer on each port register's internal loads reached global
  routing only and is not in the flow.
