Port clock by arrival, ADC pin buffers, clock leaves and the DRC stand-in (runs 17 to 19)
=========================================================================================

This record follows record 15 (make signoff, runs 15 and 16). It holds three runs:

- run 17, the lane from placement on, with the port registers' early leaves chosen
  by measured arrival, a buffer on each port register's internal loads and a slew
  margin at global routing (commit 01901d8; placement at 8 threads, detailed
  routing at 8);
- run 18, run 16's top again from its global route, with the shift-mode stage
  that repairs scan paths only (commit 929a491, the flow of fddf573), then the ECO
  stage on its routed database;
- run 19, the top from synthesis on run 15's final lane, with split clock leaves,
  BUFx4f_L ADC pin buffers and the shift-mode exception at the lanes' sym_ready
  (commit 1878806 with the synthesis fix of 8b16a49).

Lane: port leaves by measured arrival (run 17)
----------------------------------------------

Record 15 found the band inputs' registers clocked 28 ps after the lane's mean at
FF, since their early leaves hung on a tree buffer in the middle of the lane. Run 17
fed each group of 16 port registers from the tree net whose arrival, measured on the
clock-tree stage's placement estimate at SS, was the latest still 30 ps ahead of the
mean, through a spine buffer at that net's driver. The stage measured every level in
turn (11 groups, offsets from the mean in ps, the 9 gated groups and the 2 ungated)::

    port leaves, level 0: mean 256.7 ps, offsets 12 13 13 15 15 15 15 15 15 32 34
    port leaves, level 1: mean 256.4 ps, offsets 2 0 1 1 1 1 1 1 1 -3 -2
    port leaves, level 2: mean 256.5 ps, offsets -9 -10 -9 -9 -9 -9 -9 -9 -9 -17 -15
    port leaves, level 3: mean 256.9 ps, offsets -11 -13 -12 -12 -12 -12 -12 -12 -12 -31 -29
    port leaves, level 4: mean 256.5 ps, offsets -32 -34 -33 -33 -33 -33 -33 -33 -33 -45 -43
    port leaf levels chosen: 4 4 4 4 4 4 4 4 4 3 4

Placement also put a buffer on the internal loads of each port register (175), and
global routing's repair kept a 20% slew margin. Placement ended at +12.3 ps, global
routing's report at -82.2 ps (its port nets read 15 to 20 fF, as in run 15's
-54.0 ps), the shift-mode stage took FF shift hold from -19.3 to +8.0 ps with 53
cells, and detailed routing ended clean after 21 iterations (13,237 violations at
the first). Sign-off of the routed lane (timing and electrical only)::

    FAIL  slack        27 of 39 items passed
          fail setup/func/SS: -0.091182 ns, wt_valid to wt_valid_q_reg/D; 106 of 14705 endpoints miss
          fail hold/func/FF: -0.060155 ns, wt_data_q[6]_reg/QN to u_weighting.bank_data[6]_reg/D; 179 of 14668 endpoints miss
          fail hold/func/TT: -0.048896 ns, ce_block_q[14]_reg/QN to u_weighting.u_control.ce_target[14]_reg/D; 130 of 14668 endpoints miss
          fail output_setup/func/SS: -0.061575 ns, ce_data[22]_reg/QN to ce_data[22]; 2 of 126 endpoints miss
          fail hold/shift/FF: -0.043374 ns, ce_block_q[2]_reg/QN to u_weighting.u_control.swap_target[15]_reg/SI; 66 of 7564 endpoints miss
    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 3 pins over; worst _46226_/A 0.3328 ns (at most 0.32), ce_block_q[2]_reg/SI 0.3221 ns (at most 0.32)

The gated port registers now run far ahead of the mean, not 30 ps. On the routed,
extracted lane at SS::

    clock network of the capturing edge (941 ps), mean arrival 231.3 ps
     1017.2 ^ u_control.u_root_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)
     1034.2 ^ clkbuf_regs_1_clk_core/Y (BUFx12f_ASAP7_75t_SL)
     1049.4 ^ port_clock_spine_10/Y (BUFx12f_ASAP7_75t_SL)
     1072.9 ^ port_clock_buffer_2/Y (BUFx8_ASAP7_75t_SL)
     1073.7 ^ wt_valid_q_reg/CLK, 132.7 ps after the edge, 98.6 ps ahead of the mean

From the spine's output to the leaf's output (the spine's wire from the lane's
centre to the south edge, about 110 um with 9 leaves along 60 um, and the leaf) took
23.5 ps once routed and extracted, where the clock-tree stage's estimate (the M5
resistance and capacitance for every clock wire) had 87 ps. The registers behind those leaves then launch 100 ps early into the
logic (the FF hold misses on ``wt_data_q`` to ``bank_data``) and capture 100 ps
early from the band (the setup misses). In record 15 the same kind of long leaf wire
came out 31 ps later than its estimate, so the estimate cannot place a long clock
branch within the 30 ps aimed at, either way. Run 17 is therefore not taken: the
lane of record stays run 15, and commit d3456a6 restores run 15's leaves, keeping
the internal-load buffers (3 slew misses, worst 333 ps, against 6, worst 383 ps) and
the slew margin. A branch that stays short needs its source at the south edge: the
ungated branch already runs there (a chain of 13 delay buffers, 9 ps apart at FF),
and the gated port registers would need a clock gate of their own there, fed from
that chain. That was not built.


Top: the shift-mode stage on scan paths only (run 18)
-----------------------------------------------------

Run 16's top was taken again from its global route (the same database) with the
shift-mode stage of commit 929a491, which repairs scan paths only. The stage took FF
shift hold from -3.85 to +7.32 ps with 149 cells, detailed routing ended with 0
violations in 59 minutes, and sign-off (slack, clocks, electrical and routing only,
on run 15's lane views)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        39 of 43 items passed
          fail pending/setup/func/SS: nothing fails under the pending row fde_top:slack:setup/func/SS: remove the row
          fail hold/func/FF: -0.008371 ns, u_band4.gen_align.done_line[1]_reg/QN to u_band4.gen_align.done_line[2]_reg/D; 7 of 10972 endpoints miss
          fail hold/shift/TT: -0.00192 ns, scan_in[40] to u_scan_pipe6.lane_in[4]_reg/D; 1 of 6415 endpoints miss
          fail hold/shift/FF: -0.013422 ns, sym3_ready to u_lane3/sym_ready; 10 of 6415 endpoints miss
    OPEN  clocks       8 of 10 items passed
          fail slew/func/TT: 76.011 ps (at most 60), u_engine.noise_var[5]_reg/CLK; 16 of 4606 pins over
    PASS  routing      5 of 5 items passed
    figures: setup_slack_ns=0.01122 hold_slack_ns=-0.013422

Functional setup passes (+11.2 ps, -29.0 ps in run 16): the three buffers left on
each ``sym_ready`` input are the functional hold repair's. In shift mode the top then
failed hold at the lanes' ``sym_ready`` pins, whose views model functional mode. Inside
the lane that pin reaches only the D pins of 35 scan flops, which take their scan
inputs in shift mode and whose checks both levels' shift SDCs already take out; the
top's shift SDC now takes out the views' checks at that pin too (commit 831a985).

The ECO stage (``make eco-top``, 4 threads for repair, 8 for routing) then ran on
run 18's routed top. Its repair found 127 hold endpoints within the 10 ps margin and
added 132 BUFx2 hold buffers; 264 nets were rerouted. From its report (the flow's
extraction, both corners)::

                      6_final      7_eco
    setup SS             12.0       11.5
    hold SS              22.9       34.4
    setup FF            220.6      220.6
    hold FF              -8.4        8.5
    setup misses            0          0
    hold misses             7          0
    Routing violations: 88
    Route rounds: 2

The first route round stopped on DRT-1231 (``u_band7.weight_data_out[3]_reg/SI``
without an access point); the second ended at 88 violations and stayed there for
its last iterations (76 metal spacing, 9 shorts, 3 end-of-line keep-outs). 76 of
them involve a clock net and 54 pair one with a rail, 78 lie on M2: the outputs
of the band's and the engine's clock gates (``u_band*.ce_clk``, ``u_band*.bus_clk``,
``u_engine.input_clk``), the tree nets right behind them and the register taps,
none of which the ECO changed. So the stage still does not give a clean route on either
level, and sign-off reads 6_final. Why the router touches the clock gates' nets
was not found.


ADC bundles: the pin buffer's two edges
---------------------------------------

Item 4's top-route share was 21.2 ps at SS on lane 7 in run 16 (15 ps allowed). Its
17 routes are matched already: the pin buffers stand 0.5 um inside their pins and
each route to the lane pin climbs straight up, 49.3 to 49.8 um long. The share is
the spread of fclk's arrival less the data's, over the 16 bits, both data edges and
both fclk edges (the lane captures on both). So the pin buffer's rise-to-fall
difference enters it twice. Arrivals at lane 7's pins at SS, from sign-off's
parasitics of run 16 (delay from the top pin to the lane pin, ps)::

    lane 7 fclk rise 51.5   fall 57.1
    lane 7 data0 rise 50.6  fall 57.0
    lane 7 data7 rise 50.2  fall 56.6
    lane 7 data15 rise 48.6 fall 55.1

The same session, with the 17 pin buffers of lane 7 swapped in turn and the wires
left as routed, gave this share at SS (ps)::

    BUFx4_R 21.2   BUFx2_R 14.3   BUFx3_R 12.0   BUFx4f_R 11.7   BUFx5_R 17.4
    BUFx6f_R 11.3  BUFx8_R 18.6   BUFx4_L 15.2   BUFx4f_L 9.2    BUFx6f_L 8.8
    BUFx4_SL 8.8   BUFx4f_SL 8.8  BUFx6f_SL 8.8  HB1xp67_R 54.6

The first row matches the clock table's 21.2 ps, so the session measures what the
table does. Every ADC pin buffer of the top is now a BUFx4f_L (commit fd3c8f5), and
the lane's SDC models that driver on its ADC inputs and fclk. The SLVT cells gave
0.4 ps less and count against the SLVT share, so the LVT cell was taken.

Clock leaves at the top
-----------------------

Run 16's clock slew at TT (74.4 ps against 60 ps) sat on one leaf of the engine's
gated tree: 16 registers from x = 332 to 417 um on one BUFx8, 99 um of half
perimeter, against the tree builder's cluster diameter of 30 um. 17 leaves of run
16 span over 50 um. The top's clock-tree stage now splits each of the tree builder's
leaves whose registers span more than 50 um in two along its longer side, the second
half on a copy of its buffer on the same input, and each buffer at its half's
centre. On run 16's placement this split 6 leaves (the others span less once their
clock gates and macros are left out), and the balance then ended within 8.5 ps of
the lanes' mean. A first version also split the gate taps' nets, whose loads are
clock gates, and the balance then lost the gated groups behind them (32.8 ps off,
stopped by the stage's own check); the split now takes only the tree builder's
leaves of registers.

DRC at the lanes' SRAM pins
---------------------------

Record 15 left open whether all of the top's 3,674 M4 markers lie on the lanes' SRAM
pins. The new check ``make drc-black-boxes`` reads sign-off's DRC report of the top
and its marker list, takes the pins of the eight SRAMs in each of the eight lanes
from the databases, and passes only if every marker of every failing rule lies
within 0.2 um of one. On run 16::

    8 lanes, 8 SRAMs in each, 15456 SRAM pin boxes
    failing rules: M4.S.2, M4.W.3; 3674 markers
      M4.S.2: 72 markers on SRAM pins inside the lanes
      M4.W.3: 3602 markers on SRAM pins inside the lanes
    PASS drc-black-boxes: all 3674 markers of the failing rules lie on the lanes' SRAM pins

and on its bad case, a marker near the die's lower left corner::

      away from every SRAM pin: M4.W.3 at (5.000, 5.000)
    FAIL drc-black-boxes: 1 of 1 markers lie away from the lanes' SRAM pins

Drawing each model-only SRAM's LEF pins into its cell in the lane's GDS was tried,
on the drawing and the pin layer: the lane's own DRC (``--only drc`` on run 15's
database with that GDS) then failed where it had passed::

    FAIL  drc          3 of 5 items passed, 1756 s
          fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm' at (10.47, 200.51) in fde_lane, ... and 19 more
          fail rule/M4.W.5: 16 of 'Min. horizontal width of M4 : 44nm' at (10.50, 205.69) in fde_lane, ... and 13 more

since the kit's SRAM pins themselves are narrower than the deck's M4 width; sign-off
takes them as black-box pins and does not judge them. So the cells stay empty, the
top's row is a 'tool:' row (sign-off applies the kit's black-box pins at the level
that places the SRAM only, not inside a hardened block), and the new check stands in
for it.

Top on run 15's lane with the new clock leaves and ADC buffers (run 19)
-----------------------------------------------------------------------

Run 19 built the top from synthesis at commit 1878806 with the synthesis fix of
commit 8b16a49 (the same flow otherwise), on run 15's routed lane: run 17's lane was
not taken. Its lane views were written again, since the lane's SDC now models the
BUFx4f_L driver. Stage times, with placement at 4 threads and detailed routing at 8,
while CI and two release runs used the same machine during detailed routing::

    lane view final abstract 11 s, slow 96 s, typical 92 s, fast 92 s
    fde_top 1_synth 43 s, 2_floorplan 11 s, 2_ports 21 s, 3_pdn 184 s, 4_scan 11 s
    fde_top 5_place 454 s, 6_1_cts 137 s, 6_2_grt 961 s, 6_2_shift 177 s
    fde_top 6_3_route 4276 s, 6_final 63 s, 6_final_gds 20 s, 6_final_image 5 s

The clock-tree stage split 7 leaves and balanced the top's groups within 10 ps of
the lanes' mean. Global routing's repair behaved differently from run 16: its
estimate left -38.0 ps of setup on the ``sym_ready`` inputs (RSZ-0062; sign-off
passes them), and the hold repair found 639 endpoints, ended at -18.3 ps on a scan
input of the engine and stopped there (RSZ-0064) with 6 buffers, where run 16's
inserted 1,756. The shift-mode stage took FF shift hold from -36.4 to +10.0 ps with
167 cells; detailed routing ended clean (7,646, 730, 380, 11, 1, 1, then 0).

A first sign-off of run 19 (every check, 12 jobs) was killed by the kernel's
out-of-memory killer after its first ten checks: an own check started beside it
(``make check-floorplan-top``) found the lane's shift-stage database missing from
the copied lane and began to route the lane again. That route was stopped before it
wrote anything; the lane's final files are run 15's. Sign-off then ran on the
timing, electrical, clock, routing, power and macro checks only (8 jobs)::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 16 pins over; worst _26401_/A 0.3425 ns (at most 0.32), _26326_/A 0.3424 ns (at most 0.32)
    FAIL  slack        39 of 44 items passed
          fail output_setup/func/SS: -0.00657 ns, u_scan_pipe7.port_out[4]_reg/QN to scan_out[46]; 1 of 263 endpoints miss
          fail hold/func/TT: -0.004895 ns, cfg_data[16] to u_cfg_decoder.word[16]_reg/D; 12 of 10972 endpoints miss
          fail pending/setup/func/SS: nothing fails under the pending row fde_top:slack:setup/func/SS: remove the row
          fail pending/hold/shift/*: nothing fails under the pending row fde_top:slack:hold/shift/*: remove the row
          fail hold/func/FF: -0.014264 ns, cfg_data[20] to u_cfg_decoder.word[20]_reg/D; 31 of 10972 endpoints miss
    PASS  macros       11 of 11 items passed
    PASS  power        12 of 12 items passed
    OPEN  clocks       8 of 10 items passed
          fail slew/func/TT: 67.336 ps (at most 60), u_band7.store_addr[5]_reg/CLK; 3 of 4606 pins over
    PASS  routing      5 of 5 items passed
    figures: wire_length_um=3.2961e+05 power_mw=724.41 period_ns=0.941 setup_slack_ns=-0.00657 hold_slack_ns=-0.014264

The engine leaf's slew miss is gone; the one left is a band leaf that the flow gives
CE store 7 after the split, 45 um below the leaf's registers. Setup and shift-mode
hold pass. New misses: FF and TT hold on the controller inputs to the configuration
decoder, one scan output's setup, and slew on one engine net (16 loads over 175 um
on a placement BUFx6f). They follow from the repairs at global routing that stopped
early in this run; why they did was not found. The port clock skew passes (25.5 ps
against 47.1 ps at SS). DRC, LVS, IR, the RTL checks, the benches and the level
check were not run on run 19.

Own checks on run 19, each run once the route above was stopped (with ``make -o``
on the lane's shift-stage database, so that nothing of the lane was rebuilt)::

    PASS check_vt: SLVT 0.0% of cells in build/fde_top/6_final.odb, at most 35%
    check_floorplan_top: all items passed (ADC buffer cell: 136 ADC pins on BUFx4f_ASAP7_75t_L)
    PASS four_state_reset (simulation 618 s)
    PASS scan_shift: 52 chains (simulation 1186 s)

The clock table (``make clock-table``)::

    corner part      fclk_ins capt_skew top_route  core_ins core_mean core_regs  result
    slow   u_lane0      211.8      37.3       4.9     648.2     570.8      6752  FAIL core_insertion
    slow   u_lane1      207.5      36.8       4.3     645.1     568.2      6752  FAIL core_insertion
    slow   u_lane2      207.4      42.4       8.5     659.1     580.8      6752  FAIL core_insertion
    slow   u_lane3      213.9      38.8       4.7     658.6     580.3      6752  FAIL core_insertion
    slow   u_lane4      211.2      47.0       9.7     635.1     560.8      6752  FAIL core_insertion
    slow   u_lane5      214.0      42.0       5.4     633.0     559.1      6752  FAIL core_insertion
    slow   u_lane6      211.1      36.6       5.3     640.2     563.9      6752  FAIL core_insertion
    slow   u_lane7      211.1      43.2       9.6     637.1     561.2      6752  FAIL core_insertion
    slow   top              -         -         -     670.3     584.4      4606  FAIL core_insertion
    slow   all      clk_core skew across partitions 25.3  PASS
    fast   u_lane0      119.0      18.1       2.5     445.4     391.7      6752  PASS
    fast   u_lane1      115.6      17.3       2.1     442.5     389.3      6752  PASS
    fast   u_lane2      115.5      23.4       5.7     455.6     400.4      6752  PASS
    fast   u_lane3      120.5      19.7       3.2     455.1     400.0      6752  PASS
    fast   u_lane4      117.2      28.3       7.0     430.7     380.2      6752  PASS
    fast   u_lane5      120.3      21.9       3.2     428.6     378.6      6752  PASS
    fast   u_lane6      117.6      17.3       2.7     436.2     383.8      6752  PASS
    fast   u_lane7      116.6      21.6       6.5     433.2     381.4      6752  PASS
    fast   top              -         -         -     426.7     358.3      4606  PASS
    fast   all      clk_core skew across partitions 42.2  PASS

Item 4 passes for all eight lanes at both corners: the top route's share fell from
21.2 to 9.7 ps and the capture skew from 54.4 to 47.0 ps at SS, as the swap in the
session above predicted. Item 5 fails as before (670.3 ps at SS, the top's registers
now the latest); R10 holds (the top's mean 16.3 ps after the lanes' at SS, 29.9 ps
before them at FF).

Flat timing::

    mode   corner check        WNS         TNS  result
    func   slow   setup      -29.3      -219.5  FAIL
    func   slow   hold        -6.6       -25.3  FAIL
    func   fast   setup      228.4         0.0  PASS
    func   fast   hold        -3.5       -67.4  FAIL
    shift  slow   setup     4476.8         0.0  PASS
    shift  slow   hold        25.9         0.0  PASS
    shift  fast   setup     4673.8         0.0  PASS
    shift  fast   hold       -15.5      -137.1  FAIL

Its functional setup miss is a scan input of lane 6 timed in functional mode
(``u_scan_pipe6.lane_in[5]_reg`` to ``u_lane6/u_weighting.bank_data[47]_reg/SI``),
then ``scan_out[46]`` and the lane's own -13.9 ps. Its FF hold in functional mode is
-3.5 ps on band paths into lane 7's port registers, against the lane's own -30.8 ps
at the same pins with the lane's budgets.

Summary
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (record 15)
     - after
   * - top setup, sign-off
     - -29.0 ps (run 16)
     - +11.2 ps (run 18); met in run 19, output setup -6.6 ps
   * - top shift hold at FF
     - -3.9 ps on 4
     - met (run 19); -13.4 ps at the lanes' sym_ready in run 18, before the SDC change
   * - top FF hold
     - -8.1 ps on 4
     - -8.4 ps on 7 (run 18; +8.5 ps after the ECO, whose route did not converge); -14.3 ps on 31 (run 19)
   * - top clock slew at TT
     - 74.4 ps on 9 pins
     - 67.3 ps on 3 (run 19)
   * - top slew
     - met
     - 16 pins, 342 ps (run 19)
   * - item 4 at SS (capture, top route)
     - 54.4, 21.2 ps
     - 47.0, 9.7 ps (pass)
   * - item 5 at SS
     - 650.6 ps
     - 670.3 ps
   * - top DRC
     - 3,674 markers, cause assumed
     - all 3,674 on the lanes' SRAM pins (make drc-black-boxes); a 'tool:' row
   * - lane (run 17, not taken)
     - setup -13.9 ps, FF hold -30.8 ps, 6 slew pins
     - setup -91.2 ps, FF hold -60.2 ps, 3 slew pins

Release runs on release 1.0's databases
---------------------------------------

Record 15's lane ``--release`` run failed its rtl check while the normal run passed on
the same database. It was run again in the same clone of commit 4e45b8a, on the same
files, with ``signoff run signoff/fde_lane.toml --release -D stage=6_final -j 3``
(``-j 4`` in record 15), alone on the machine but for this record's top runs. It
gave the same result::

    FAIL  rtl          3 of 6 items passed, 4611 s
          fail outputs: 2 of 121 outputs differ from the RTL: sym_data[9], sym_data[18]
          fail registers: 556 of 6268 registers' next states differ from the RTL: u_fft.u_after6.cosine[0], ... and 551 more
          fail resets: 2 of 6237 registers' resets and sets differ from the RTL: u_capture.u_lane_reset.stage1, u_capture.u_lane_reset.stage2
          note: 1020 registers of the RTL have no partner: u_out_fifo.memory[14][19], ...
          note: 913 registers of the final netlist have no partner: scan_lockup_0, u_fft.u_after6.exponent[3], ...
    SIGNOFF FAIL fde_lane (not signed off): 25 passed; failed: rtl, slack, electrical

(555 registers in record 15, otherwise the same lines). The normal run of record 15
paired 7,261 registers and passed, with 436 points resting on 20,000 random cycles.
So the difference is seen twice on the same inputs; what the release run pairs
differently was not found, and nothing shows the command at fault rather than a
stricter bar, so it is not written as a 'tool:' row. The lane's normal run passes
rtl, so no pending row stands for it.

The top's ``--release`` run (``signoff run signoff/fde_top.toml --release -D
stage=6_final -j 6``) was started on release 1.0's top and stopped during its DRC, to
free the machine for run 19. Before that it gave::

    FAIL  slack        38 of 42 items passed (setup -29.0 ps on sym6_ready, FF hold -8.1 ps, shift hold -3.9 ps)
    FAIL  clocks       8 of 10 items passed (slew 74.4 ps at TT)
    FAIL  routing      5 of 6 items passed (only: nothing fails under the pending row fde_top:routing:*)
    FAIL  gatesim      24 of 25 items passed (only: nothing fails under the pending row fde_top:gatesim:*)
    FAIL  rtl          5 of 6 items passed (21 of 4573 registers of the reciprocal)
    PASS  size, placement, structure, design, grid, crossings, parasitics, electrical, corners,
          equiv, constrained, exceptions, sdc, macros, coverage, power, bench, ir, lvs, mutants

The release commit still held the routing and gatesim rows that commit fddf573
removed. The top's release verdict therefore stays open.
