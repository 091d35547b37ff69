ECO route rounds and the clock edge in the lane views (runs 54 to 57)
=====================================================================

Record 25 ended with both levels meeting setup in single-level runs and with flat
hold missing by 2.3 ps at FF, on views that took a sharp ``clk_core`` edge. This
record starts ``make signoff`` on 19c079b (run 54), which was stopped in the lane's
ECO route, and changes the ECO route and the lane's views. No full run stands on this
record's flow, so the last full ``make signoff`` is still that of c9781e8 (runs 45
and 46).

Commits since record 25:

- f46d9f7: the views' derate code moves into ``flow/model_derate.tcl``, shared by
  the top's lane views and the hand-off.
- 508ae21: ``make view-derate-bad``, in CI, shows both guards of the view writer
  failing on a bad input and checks its numbers on a block of eight kit cells.
- 4ccac3b: the clock-to-output arcs stay as ``write_timing_model`` wrote them.
- da3a8f6: the hand-off models of both levels carry the check arcs' derates and the
  input pins' slew limit.
- e383b1d: the views were written with an estimated clock edge at the lane pins
  (replaced by 9ec0481).
- 007f82e: the ECO route stops at ``eco_drt_end_iteration`` and routes the nets of
  the violations left again, in up to three rounds.
- 9ec0481: the views' hold arcs are timed again at the slowest clock edge at the
  lane pins, taken from the top's global route; the record's commit takes the
  extracted edge instead.

make signoff on 19c079b (run 54)
--------------------------------

``make signoff`` started on a clean clone of 19c079b at 02:07:08 UTC. The lane
reached its routed database in 50 minutes (synthesis 37 s, floorplan to scan 46 s,
placement 153 s, clock tree 60 s, global route 284 s, shift-mode hold 103 s,
detailed route 2,232 s to 0 violations, final 45 s). Its ECO stage then ran::

    before: slow {max -87.3 min -8.1} fast {max 142.8 min -9.7} count {max 12 min 30}
    clock pass: 0 cell changes, 2 nets to reroute
    after the clock pass: slow {max -87.6 min -8.7} fast {max 142.3 min -8.0} count {max 12 min 17}
    [INFO RSZ-0051] Resized 19 instances: 4 up, 0 up match, 0 down, 15 VT
    [INFO RSZ-0032] Inserted 125 hold buffers.
    141 cell changes, 141 in the repair pass, 258 nets to reroute

The repair pass's route went from 3,792 violations to 3 by its 28th iteration and
kept those 3 through the 52nd. Its 53rd iteration (stubborn tiles) passed 70% after
61 s and reported 80% only after 21 minutes. At 05:32 the run was stopped, since
another 11 iterations at that pace would have taken longer than the rest of the
flow. The ``before`` line differs from run 52's, so run 54's lane is again not run
45's or run 51's, as record 25 found.

ECO route rounds
----------------

The ECO route is incremental, and a few violations that stay through the router's
late iterations only cost time there. From 007f82e the route stops at
``eco_drt_end_iteration`` (30 at the lane, 10 at the top). When violations remain,
the nets named as their sources in the router's report lose their wires and are
routed again from their guides, in up to three rounds, as the stage already did for
nets without pin access (DRT-1231). A round that leaves violations on no signal net
stops the stage.

Run 55 is the ECO stage of 007f82e on run 54's routed lane (its ``6_final``
files copied into a folder of its own), at 8 threads.

The clock pass and the repairs came out as in run 54 (141 cell changes, 125 hold
buffers). The repair pass's first round reached 3 violations and stopped at its
30th iteration. All three lie on M3 at x = 63.9 to 66.6 um, y = 8.1 to 9.5 um, each
between a signal net and a supply::

    violation type: Metal Spacing
        srcs: net:_05403_ net:VDD
        bbox = (63.9180, 9.4330) - (63.9290, 9.4670) on Layer M3
    violation type: Short
        srcs: net:VDD net:net5605
        bbox = (66.6170, 9.4330) - (66.6180, 9.4670) on Layer M3
    pass repair: round 1 left 3 violations, rerouting their 3 nets: _01835_ _05403_ net5605
    pass repair: round 2 left 6 violations, rerouting their 3 nets: _01835_ _05403_ net5605
    pass repair: detailed route left 9 violations, see build/fde_lane/7_eco_drc_repair_3.rpt
    after: slow {max 3.9 min 16.8} fast {max 170.6 min 7.8} count {max 0 min 0}

Routing the three nets again from their guides did not clear them. The count grew
with each round, and the third round's report holds 9 entries, each between one of
the same three nets and VDD or VSS. The stage ended on its own after
8,544 s with setup +3.9 ps at SS and hold +7.8 ps at FF in its own timing, but it
kept three shorts or spacing violations against the supplies. Sign-off was not run
on it. The rounds bound the route's time only through the iteration limit, and the
cause of the three violations (a signal wire on M3 next to the supply rails near
the lane's south edge) was not found. The next step is to read those three nets'
pins and guides in the layout.

Clock edge at the lane pins
---------------------------

Record 25 traced 7.1 to 8.5 ps of the flat gap at SS to the views' sharp
``clk_core`` edge, and run 53's flat hold miss at FF on ``sym0_ready`` was 7.4 ps
below the top's own figure. Every check arc of ``write_timing_model``'s model is a
scalar (854 tables on run 54's lane, none indexed by a transition), and the
clock-to-output tables are indexed by load alone. The lane's clock insertion is
therefore folded in at the view session's edge, and the top's slower edge at the
lane pin changes only the top's delay up to the pin.

e383b1d wrote the views with an edge estimated from the wires between the trunk's
pair buffers and the lane pins (13 to 22 ps on ``clk_core``). Run 56 is the top of
007f82e to global route on run 54's routed lane (``6_final``), at 4 threads. Its
global-route parasitics gave 96 to 102 ps at six lane pins and 54 to 62 ps at lane
1's, at every corner. Run 57 is the top of 9ec0481 to its routed database on the
same lane (4 threads, 6 for the route, 0 violations), and its extracted parasitics
give (ps, rise, slowest and fastest of the eight lanes)::

    corner   clk_core pins    fclk pins     lane_trunk_buffer_1/A
    SS       49.2 to 72.8     24.6 to 29.1  173.9
    TT       43.6 to 69.0     17.9 to 22.9  165.1
    FF       42.1 to 69.1     14.7 to 20.1  161.8

The edge hardly changes with the corner, so the wire sets it, and the 162 to 174 ps
at the trunk buffer ahead of each pair adds to the insertion of item 5. Global
routing overstates the edge at the lane pins by about 30 ps.

With 9ec0481 the view session times every hold arc again with the slowest edge on
``clk_core`` and fclk (``view_clock_slew``) and adds the difference to that arc.
Setup arcs and clock-to-output arcs stay at the sharp edge, so the view is
pessimistic on both checks for any edge up to that value. 9ec0481 took the edge
from run 56 (102, 99 and 100 ps on ``clk_core`` and 40, 31 and 27 ps on fclk at SS, TT
and FF). The record's commit takes the extracted figures of run 57 instead (73, 69
and 69 ps, and 29, 23 and 20 ps). On run 54's routed lane (FF and SS views, each in
a session of its own)::

    corner   hold arcs added,   hold arcs added,       setup arcs   sym_ready hold rise
             9ec0481 (run 56)   record's commit (57)
    FF       6.6 to 8.7 ps      5.8 to 6.8 ps          unchanged    91.21 -> 96.98 ps
    SS       12.1 to 15.0 ps    10.4 to 11.0 ps        unchanged    92.59 -> 102.96 ps

At FF ``sym_ready`` gains 5.8 ps with the extracted edge, against the 7.4 ps of run
53's gap.

Run 57's top was built on the views of 9ec0481. Its hold repair at global route
inserted 2,584 hold buffers against run 56's 948 and left ``sym0_ready`` into lane
0 at -25.9 ps at FF (``RSZ-0064``, unable to repair within the margin), with
``sym2_ready``, ``sym3_ready`` and ``sym1_ready`` at -19.6, -18.6 and -9.5 ps::

    0.0    0.0   clock clk_core (rise edge)
  310.8  310.8   clock network delay (propagated)
    1.2  312.0 ^ sym0_ready (in)
   11.3  323.3 ^ hold5419/Y (BUFx2_ASAP7_75t_R)
   12.5  335.7 ^ port_buffer_sym0_ready/Y (BUFx2_ASAP7_75t_R)
    0.2  335.9 ^ u_lane0/sym_ready (fde_lane)
  ...
   97.9  361.9   library hold time
  -25.9   slack (VIOLATED)

The repair stops there because ``sym_ready`` carries little setup slack at SS (run
46 missed it by 0.4 ps). Run 57's routed database gives setup -11.3 ps at SS in its
final report. With a slow edge at the lane pins, the window of ``sym_ready`` between
its input budgets is too narrow at the top. A faster edge at the lane pins, from the
trunk, would shrink the hold arcs again.

Flat timing of run 57 (``make flat-timing`` on both routed databases, the lane
before its ECO) fails on the lane's own misses, which the lane's ECO repairs (setup
-43.0 ps at SS on ``u_weighting.bank_address[13]``, hold -13.3 ps at FF on
``stat_block[13]``). The lane boundary was read with a probe that reports the
worst path from each ``sym_ready`` port in the same flat sessions:

==========================  ======================  ===================
flat, ps                    run 53 (688e2c8 views)  run 57 (9ec0481)
==========================  ======================  ===================
sym_ready hold at FF        -2.3 (lane 0)           +3.6 to +38.1
sym_ready setup at SS       not read                -3.3 (lane 7) to +28.6
shift-mode hold at FF       -1.9                    +10.1
==========================  ======================  ===================

Flat hold at the lane inputs is met with the larger hold arcs, and the shift-mode
miss is gone, while ``sym7_ready`` now misses setup by 3.3 ps in flat timing. The
top's own timing with the views was not read on run 57's routed database, and the
top did not go through its ECO stage.

Derates on the clock-to-output arcs
-----------------------------------

688e2c8 scaled each clock-to-output table by the lane's late derate ratio (1.05).
The top's SDC derates every cell's delay, the lane instances included
(``set_timing_derate -late -cell_delay 1.05`` on no object), so the top applied the
derate twice on the late side and 1.05 x 0.95 on the early side, which hid hold at the
top's registers behind a lane. On the eight-cell block of ``make view-derate-bad``
inside a wrapper with the same derates (OpenSTA, clock to output of ``flag``):

===================  ===========  ===========
block read as        late (ps)    early (ps)
===================  ===========  ===========
its own cells        65.04        56.78
scaled view          68.29        60.86
view as written      65.04        57.96
===================  ===========  ===========

With 4ccac3b the clock-to-output arcs stay as written. The check arcs keep their
derates, since the top's only check derate is on the typical-only SRAM. A single
table serves both the early and the late side, so the early side stays 1.2 ps
optimistic on the block. The same procedures now write the hand-off models
(da3a8f6), and the lane's hand-off model at FF matches the top's lane view on all
1,106 arcs within 0.00002 ps.

Views unchanged by the move
---------------------------

The lane's FF view of run 54's ``6_final`` written by the script of 19c079b and by
that of f46d9f7 is the same file (``cmp``), as are its model and report.
``make view-derate-bad`` takes about 10 s::

    PASS view_derate: 12 check arcs as expected, clock to output as written, 4 input pins limited
    FAIL view_derate: 4 model arcs have no path to time, first: {en clk hold_rising rise} ...
    model_derate failed as expected on en_without_input_delay
    FAIL view_derate: 24 value lines rewritten for 12 model arcs
    model_derate failed as expected on second_clock_on_clk

With either guard's ``error`` turned into ``puts`` in a copy of the script, the target
failed for another reason, as it must.

Not checked
-----------

- Only run 57's top, to its routed database on the lane before its ECO, was built on
  the views of 9ec0481. No top has gone through its ECO stage or sign-off on them,
  and none was built on the edge of the record's commit.
- The clock edge of the record's commit comes from run 57's extracted top, which
  was built on the lane before its ECO. A top whose edge comes out slower than the
  setting leaves the views optimistic on hold, and only flat timing shows it.
- The hand-off model of the top was not written on a top database.
- The TT views were not written with 9ec0481.
- Both parsers of the view writer read a ``values`` table only on one line, so a table
  over several lines would be skipped without a guard firing.
