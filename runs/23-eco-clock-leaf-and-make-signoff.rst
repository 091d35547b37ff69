Lane port skew by the ECO stage, and make signoff (runs 36 to 41)
=================================================================

The lane's one sign-off miss of record 22 was port skew at SS: the 15 stat output
registers came 49.4 ps after the lane's mean, against 47.05 ps. They hang on the
tree builder's ungated branch, which the builder balances on its own estimate and
which extracted late. Run 35 gave them a chain of their own at the clock-tree stage
and did not route. This record moves their leaves on the routed lane instead, in the
ECO stage, and then runs ``make signoff`` on the result.

Commits since record 22:

- 07b3dab: the ECO stage, before its repairs, moves every clock leaf that clocks a
  port register more than 32 ps after the mean at SS one level up the tree, when the
  leaf's registers stay at least 32 ps inside the window's early side at SS and FF
  (``eco_port_clock_late`` in the lane's settings, derived in the plan's Clock
  distribution section). Only buffers are skipped, so a move never crosses a gate.
- e408671: the stage reports the port registers' spread about the mean on its own
  extraction after the reroute.
- 79f12cf: design review cases C16 to C21 on the move.
- d8b4cf0: the lane's port skew row and the top's level row leave the pending list.
  ``make signoff`` ran on this commit.
- fa75401, after that run: the window's early side and a setup margin in the ECO's
  hold repair (run 40).
- beb7fc4: the clock step's late and early parts share their procs. Run alone on run
  37's routed lane, the step gives run 40's eight leaf changes line for line.

ECO leaf move on run 33's lane (run 36)
---------------------------------------

Run 36 is the ECO stage on run 33's routed lane (``6_final.odb`` of record 22), with
the move, then the lane's sign-off on 8 cores. Its script was that of 07b3dab except
that the early-side guard matched no register name (the database escapes brackets
that the timer's names leave bare), so it read 1e9 and did not act. 07b3dab fixes the
match and stops the stage when a leaf shows no register. The moves::

    moved up clkbuf_4_10_0_clk_core_regs: 8 port registers up to 49.3 ps after the mean at SS,
      22.5 ps earlier at SS and 11.8 at FF one level up, now on clk_core_regs
    moved up clkbuf_4_11_0_clk_core_regs: 6 port registers up to 48.5 ps ...
    (and clkbuf_4_8_0, 4_9_0, 4_14_0 and 4_15_0, 8 to 10 port registers each, 43.1 to 45.1 ps)

The six leaves hold the stat registers and the sample counter, 52 port registers in
all, and now hang on ``clk_core_regs``, the net ahead of ``clkbuf_0_clk_core_regs``
(one BUFx12f, 22.5 ps at SS). The repairs and the route then ran as before::

    before: slow {max -110.8 min -6.2} fast {max 132.2 min -7.7} count {max 12 min 25}
    [INFO RSZ-0051] Resized 19 instances: 7 up, 0 up match, 0 down, 12 VT
    [INFO RSZ-0032] Inserted 105 hold buffers.
    120 cell changes, 217 nets to reroute
    after: slow {max 1.0 min 17.3} fast {max 168.5 min 9.8} count {max 0 min 0}

The route went 1,094, 380, 329, 109, 79, 23, 3, 3, then 0 violations, and the stage
took 34 minutes. The port registers' spread about the mean on the stage's own
extraction, read afterwards with the report code of e408671, is -46.8 to +21.8 ps at
SS and -41.1 to +14.5 ps at FF. Sign-off on 8 cores (915 s)::

    PASS  slack        39 of 39 items passed
    PASS  clocks       13 of 13 items passed
          port_skew/func/SS/clk_core: 0.046834 ns (at most 0.04705), u_control.start_count[16]_reg/CLK at 0.2089, mean 0.2557
    SIGNOFF PASS fde_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

This is the lane's first ``SIGNOFF PASS``. The late side is gone, and the worst port
register is now on the early side at SS: ``start_count``, on the ungated port chain,
0.2 ps inside the window (review case C13, unchanged by the move).

=============================  ===============  ===============
lane, sign-off                 run 33           run 36
=============================  ===============  ===============
port skew at SS                49.4 ps (late)   46.8 ps (early)
port skew at TT and FF         41.1, 41.3 ps    41.0, 41.1 ps
setup at SS                    +0.8 ps          +1.0 ps
output setup at SS             +10.4 ps         +10.5 ps
hold at SS, TT, FF             +16.7, +11.7,    +17.0, +11.6,
                               +9.5 ps          +9.6 ps
shift hold at FF               met              +10.1 ps
ECO hold buffers               125              105
=============================  ===============  ===============

make signoff on d8b4cf0 (runs 37 and 38)
----------------------------------------

``make signoff`` ran from a clean clone of d8b4cf0 with an empty ``build/``, started
2026-12-23 06:53:19 UTC. Run 37 is its lane and run 38 its top.

The lane did not repeat run 33. Its synthesis netlist holds the same cells as run
33's (598 BUFx2 and the same cell counts) in another order, so placement differed
from its first iteration (worst setup +3.8 ps against +4.0 ps after placement, -56.4
against -32.0 ps at global routing). Two more runs of the same synthesis on 8 threads
afterwards gave run 33's netlist byte for byte. The cause was not found, so a clean
checkout does not always repeat a lane run exactly.

The lane routed clean, and its ECO stage moved seven leaves, the late registers
up to 56.8 ps after the mean::

    before: slow {max -94.6 min -7.1} fast {max 138.2 min -6.7} count {max 8 min 29}
    [INFO RSZ-0046] Found 67 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    109 cell changes, 181 nets to reroute
    after: slow {max -4.7 min 15.9} fast {max 151.9 min 9.7} count {max 2 min 0}
    port registers about the mean: SS -47.4 to 25.3 ps, FF -43.0 to 17.6 ps

The change list holds 85 new hold buffers against the one that RSZ-0032 reports, as
on the top in run 34; the message's count was again not explained. Sign-off (1,107 s,
beside the top's build)::

    FAIL  slack        38 of 39 items passed
          fail setup/func/SS: -0.004444 ns (at least 0), sym_ready to u_out_fifo.used[4]_reg/D; 2 of 14705 endpoints miss
    FAIL  clocks       12 of 13 items passed
          fail port_skew/func/SS/clk_core: 0.047441 ns (at most 0.04705), u_control.start_count[13]_reg/CLK at 0.211, mean 0.2584; 6 of 309 port registers over
    SIGNOFF FAIL fde_lane (not signed off): 25 passed; failed: slack, clocks

The late side held (+25.3 ps). Two misses are left. The ungated port chain's
start_count registers came 47.4 ps ahead of the mean, 0.4 ps outside the window,
where run 36 had them 0.2 ps inside (review case C13). And the ECO's hold buffers on
``sym_ready`` (``hold7242`` and ``hold7243``), placed on estimated wires, took setup
at SS to -4.4 ps once routed. Every other check passes. Both misses are pending
rows, checked OPEN with ``--only slack,clocks``.

The top (run 38) was built on run 37's lane. Its detailed route converged in five
iterations (6,743, 660, 397, 2, 0). The ECO stage routed clean in one round, with no
DRT-1231 stop and no violation left in the router's own check (run 34 had 109)::

    before: slow {max -15.9 min 41.8} fast {max 186.3 min -3.0} count {max 3 min 2}
    [INFO RSZ-0046] Found 252 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 325 hold buffers.
    329 cell changes, 619 nets to reroute
    after: slow {max 3.5 min 41.5} fast {max 188.8 min 14.8} count {max 0 min 0}

Here RSZ-0032's count agrees with the change list (325 hold buffers and one slew
buffer), where run 34's gave 4 against 322. Sign-off (1,679 s)::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 10 pins over; worst u_engine.u_datapath.carry_im[76]_reg/SE 0.3842 ns (at most 0.32)
    OPEN  drc          3 of 5 items passed (64 M4.S.2 and 3,472 M4.W.3 markers, the 'tool:' row)
    FAIL  levels       (the lane's own run is SIGNOFF FAIL)
    SIGNOFF FAIL fde_top (not signed off): 25 passed; failed: electrical, levels; open: drc

Slack passes in both modes at every corner (setup +3.5 ps at SS on ``sym5_ready``,
hold +4.6 ps in shift mode at FF, +14.8 ps in functional mode), and so do clocks,
routing, LVS, IR (0.73% and 1.11%), rtl, gatesim and power (725.7 mW, an estimate).
The new miss is slew on one scan enable net, ``scan_enable_0_60``, whose ten SE pins
on the engine's ``carry_im`` registers see 384.2 ps at SS. The routed top already had
392.1 ps there (``6_final.rpt``). The ECO's ``repair_design`` found one slew violation
and buffered another net (``wire7674``). The functional constraints hold ``scan_en``
at 0, and a repair that skips constant nets would explain why this one was passed
over; that was not confirmed. Run 34 met slew on the same flow. The level row failed
rather than stood open, because d8b4cf0 had removed it. Both are pending rows now.
``make drc-black-boxes`` passes on all 3,536 markers.

Own checks
~~~~~~~~~~

Beside the top's sign-off, on the ECO databases::

    PASS four-state, scan-shift-lane, scan-shift-top (52 chains), check-floorplan,
         check-floorplan-top, check-vt-lane, check-vt-top, drc-black-boxes, and every -bad case
    FAIL flat-timing, FAIL clock-table

The clock table meets item 4 in all eight lanes (fclk insertion 212.5 ps, capture
skew 38.6 ps, top route 10.0 ps at SS) and fails item 5: 704.2 ps at SS in lane 0,
every partition over 590 ps. The skew across partitions is 60.9 ps at SS (24.1 ps in
run 34), because lanes 0 to 3 now sit about 45 ps later than lanes 4 to 7 (mean
latencies 602.6 to 612.1 ps against 551.2 to 566.7 ps). R10 holds: the top's
registers end 6.1 ps from the lanes' mean at SS and 38.6 ps at FF.

Flat timing (the script of 68d26f2, run by ``make signoff`` this time) fails setup at
SS by -59.5 ps on ``u_scan_pipe6.lane_in[3]_reg`` to ``u_lane6/fft_shift_q[3]_reg/SI``
(10 endpoints, lane 6 and 7 scan inputs and ``sym_ready`` into lanes 4 to 7), and
hold at FF by -7.2 ps on ``sym0_ready`` into lane 0 (10 endpoints, lanes 0 to 2).
Shift mode passes. The cause is the one taken apart below: the views carry neither
the lane's derates nor the slew at its pins.

Hand-off read-back, functional mode, against sign-off: lane setup -4.4 ps and hold
+3.6 ps at FF (an SRAM pin), top setup +3.9 ps and hold +11.6 ps at FF. The lane's
shift-mode read-back again shows hold misses on its stat outputs (-75.6 ps at SS,
-82.3 ps at FF), where sign-off passes; record 22 had -55.9 and -71.5 ps there and
explained only the SS figure, and the growth was not looked into.

Stage times
~~~~~~~~~~~

``make signoff`` ended 2026-12-23 09:44:00 UTC, after 2 h 51 min. From ``make``'s
output: lane synthesis 59 s, floorplan to scan 65 s, placement 215 s, clock tree 82 s,
global route 249 s, shift-mode hold 129 s, detailed route 1,988 s, final 49 s, ECO
stage 1,620 s, sign-off 1,107 s beside the top's build. Top synthesis 14 s after 131 s
of lane views, floorplan to scan 88 s, placement 207 s, clock tree 88 s, global route
729 s, shift-mode hold 61 s, detailed route 1,160 s, final 41 s, ECO stage 1,010 s,
sign-off 1,679 s with the own checks beside it (1,857 s in all), then the hand-off.

ECO with an early side (run 40)
-------------------------------

Commit fa75401 gives the ECO stage's window an early side: a leaf that clocks a port
register more than 46 ps ahead of the mean at SS gets one more buffer of its
driver's master ahead of it, if its registers then stay within the late threshold.
The hold repair keeps 10 ps of setup margin. Run 40 is that ECO stage on run 37's
routed lane (its ``6_final``), 8 threads::

    delayed  port_clock_buffer_9: 16 port registers up to 48.2 ps ahead of the mean at SS,
      14.5 ps later at SS and 9.1 at FF behind one more BUFx12f_ASAP7_75t_SL
    [INFO RSZ-0032] Inserted 79 hold buffers.
    104 cell changes, 171 nets to reroute
    after: slow {max -1.2 min 15.5} fast {max 150.6 min -0.3} count {max 1 min 1}
    port registers about the mean: SS -44.3 to 23.9 ps, FF -43.3 to 16.1 ps

Sign-off of run 40, ``--only slack,clocks,electrical``::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        37 of 39 items passed
          fail setup/func/SS: -0.001177 ns (at least 0), scan_in[5] to u_weighting.first_im[5]_reg/SI
          fail hold/func/FF: -0.000583 ns (at least 0), ctl_start_count[15] to u_control.start_count[15]_reg/D; 3 of 14668 endpoints miss
    PASS  clocks       13 of 13 items passed

Port skew passes at every corner, and ``sym_ready`` meets setup. Two new misses, of
1.2 and 0.6 ps, remain. The setup one is the functional-mode path through the 13
shift-mode hold buffers on ``scan_in[5]``, as in run 33 before its ECO. The hold one
is on the delayed start_count registers: the hold repair found no need for a buffer
there, because a net whose pins change loses its extracted parasitics in the
session, so the timer saw the new delay buffer's input net as an ideal wire and the
registers' clock earlier than it extracts. The same holds for the nets that the late
step rewires. Run 41 tried the first remedy on the same layout: the four edited clock nets took
placement estimates from a session of their own (``estimate_parasitics -placement``
in this session made the later ``repair_design`` stop with EST-0104, inconsistent
parasitics state, once the SPEF was read after it). The hold repair then found 353
endpoints below its margin and inserted 586 hold buffers, against 67 and 79 without
the estimates, for 1,126 cell changes. The cause of that jump was not found, and the
run was stopped before its route; the change is not in the flow. Routing and
extracting the edited clock nets before the repairs is the next attempt. The first attempt with
an early threshold of 44 ps delayed four leaves, two of them on the gated port chain
(up to 44.2 ps ahead), and was stopped before its repairs in favour of 46 ps.

=============================  ===============  ===============
lane, sign-off                 run 37           run 40 (partial)
=============================  ===============  ===============
port skew at SS                47.4 ps (early)  met
setup at SS                    -4.4 ps          -1.2 ps
hold at FF                     +9.6 ps          -0.6 ps
=============================  ===============  ===============

DRC 'tool:' row, tried again
----------------------------

The top's DRC ran again alone on run 34 with signoff 1.6d (``--only drc``, 4 cores,
4,557 s) and gave the same result: 72 M4.S.2 and 3,602 M4.W.3 markers in 430 of
2,146 windows, all on the lanes' SRAM pins, with ``fakeram_256x64`` (the top's own
CE stores) the only black box that the deck takes as LEF pins. The row stays.

Flat timing across the lane boundary
------------------------------------

The two setup misses of run 34's flat timing were taken apart at SS. The parts come
from the flat path reports, the lane alone with and without its derates, and the
top's own reports; each part was not timed in turn in one session.

==================================================  ================  ==============
part (ps, positive where the views are optimistic)  scan_in[5] of     sym_ready of
                                                    lane 7            lane 0
==================================================  ================  ==============
slack with the lane views (top sign-off)            +36.1             +13.8
flat slack                                          -34.9             -6.1
view arc against the lane's path without derates    0.0               0.0
input slew at the lane pin                          54.1              0.3
late derate on the lane's data cells and nets       11.0              18.6
early derate on the lane's clock tree               12.3              11.9
slew at the lane's clk_core pin (views have none)   -6.3              -6.7
top wire and clock                                  about 0           2.0
rest                                                0.4               -4.3
==================================================  ================  ==============

Two properties of ``write_timing_model`` account for it. It ignores
``set_timing_derate``: views written with the lane's derates and with every derate
at 1.0 are identical (``scan_in[5]`` setup 49.07 ps in both). And its setup and hold
arcs are scalars, taken at the slew of the lane's driving cells (12 ps at
``scan_in[5]``), with no slew limit on the pin. The top's net into lane 7's
``scan_in[5]`` reaches 278 ps at the lane's first buffer, whose delay then grows from
28.8 to 79.6 ps.

A max_transition on every data input of the views, at the largest slew that the
lane's SDC drives into its inputs, would let the top's repair see the slew part.
That change to ``flow/top/lane_views.tcl`` was written and tried on run 34's lane and
top synthesis, from the top's floorplan through global routing and the shift-mode
stage on 4 threads (run 39). It gave 91, 63 and 46 ps at SS, TT and FF, on 198 pins
of each view, and the LEF did not change. The top's ``repair_design`` honours the
limit on a block's pins:

===========================================  ===================  ===================
top, global route stage                      run 34               run 39
===========================================  ===================  ===================
lane inputs over 91 ps at SS (of 1,584)      663                  0
worst lane input slew at SS                  905.5 ps             78.6 ps
                                             (u_lane7/test_mode)  (u_lane1/wt_data[6])
slew at u_lane7/scan_in[5]                   194.7 ps             18.4 ps
buffers ahead of lane inputs                 482                  1,458
slew repair at placement (violations)        257                  983
worst setup, hold (stage report)             +4.4, +14.2 ps       +1.8, +15.1 ps
hold repair: endpoints, worst before         869, -29.6 ps        994, -44.7 ps
global route overflow                        0                    0
stage time                                   573 s                2,063 s
===========================================  ===================  ===================

The lane-pin figures come from a separate session that reads each stage's database
with its views and routes it again, and its worst setup (-15.6 ps) does not match the
stage's own (+1.8 ps), so they are estimates. The stage's time went almost wholly
into hold repair, in the top's own logic (``u_engine.noise_var``), and run 34's time
was taken on an unknown machine load. The FF limit of 46 ps is tighter than the
arcs need, since the slew of a net at FF stays below its slew at SS. The change was
not routed, flat timing was not run on it, and it covers only the slew part: the
derate part (23 ps and 31 ps with the clock) stays outside the views, and that part
alone fails ``sym_ready``. It is not in the flow of this record's ``make signoff``
and was not committed. The next attempt is the SS limit at every corner and the
lane's derate added to the views' setup arcs, judged by flat timing on a routed top.

Open after this record
----------------------

- The lane of ``make signoff`` (run 37) fails setup at SS by 4.4 ps and port skew at
  SS by 0.4 ps; run 36 showed the lane passing on run 33's layout, and run 40 the
  flow of fa75401 passing port skew on run 37's layout with misses of 1.2 ps (setup)
  and 0.6 ps (hold at FF). The ECO session times edited nets without parasitics
  (review cases C16 and C18 in part), and that is the next fix. fa75401 has not been
  through ``make signoff``.
- The top (run 38) fails slew on one scan enable net, and its level check follows the
  lane. DRC stays on its 'tool:' row.
- Item 5 (704.2 ps at SS) and flat timing (-59.5 ps setup, -7.2 ps hold) fail.
- A clean checkout does not always repeat the lane's synthesis netlist order, so
  ``make signoff`` need not repeat a lane run that came before it.
