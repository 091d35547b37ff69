ECO setup margins and derated lane views (runs 49 to 53)
========================================================

Record 24 ended with one setup miss at each level at SS, both on paths through
cells that the ECO's repair pass had placed on estimated wires (-2.6 ps at the lane
in run 45, -0.4 ps at the top in run 46), and with flat setup at -31.0 ps. This
record gives the ECO's repairs a setup margin, finds the cause of the flat gap, and
changes the lane's timing views to carry what they left out. ``make signoff`` was
started twice on the margin commit and stopped both times, so no full run stands
on this record's flow.

Commits since record 24:

- 59576ab: the ECO's setup repair works to an 8 ps margin at both levels, and the
  top's hold repair keeps 10 ps of setup, as the lane's does.
- a508ea2: plan, the ECO's margins.
- 688e2c8: the lane's timing views carry the lane SDC's derates on every check and
  clock-to-output arc.
- 36930d0: every input pin of the lane's timing views has a 320 ps max_transition.

ECO margins
-----------

A net whose pins change in the ECO session has no extracted wire, and the timer
takes it without one (EST-0027, wire load models). In run 45 the lane's setup
repair stopped at +0.8 ps on ``u_weighting.product_im_sum[13]_reg/D``, and the
rerouted nets took 3.4 ps from it. In run 46 the top's hold repair, which kept no
setup margin, put ``hold7345`` on ``sym0_ready``, and setup at SS ended at -0.4 ps.
With 59576ab the setup repair runs with ``-setup_margin 8`` at both levels, twice
the loss seen in run 45 and a little more, and the top's hold repair keeps 10 ps of
setup.

Run 49 is the top's ECO stage of 59576ab on run 46's routed top (``6_final.odb``,
its SPEF extracted again since ``make`` had removed it), with run 45's lane views,
at 6 route threads (41 minutes)::

    before: slow {max -17.9 min 11.4} fast {max 219.6 min -10.0} count {max 5 min 1}
    [INFO RSZ-0051] Resized 21 instances: 6 up, 0 up match, 0 down, 15 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    274 cell changes, 274 in the repair pass, 517 nets to reroute
    after: slow {max 8.7 min 52.0} fast {max 222.3 min 19.8} count {max 0 min 0}

Sign-off of run 49, ``--only slack,electrical``::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        42 of 43 items passed
          fail pending/setup/func/SS: nothing fails under the pending row fde_top:slack:setup/func/SS: remove the row
    figures: period_ns=0.941 setup_slack_ns=0.006801 hold_slack_ns=0.019804

Setup at SS is met by 6.8 ps, where run 46 missed by 0.4 ps, and hold is unchanged.
The top's route kept 97 violations in the router's own check, as in run 46.

Run 52 is the lane's ECO stage of 59576ab on run 51's routed lane (below), run by
``make eco-lane`` in run 51's clone, at 8 threads beside run 53 and CI. The stage
moved six port register leaves up the tree and delayed none, so its clock pass
changed no cell::

    before: slow {max -89.7 min -8.7} fast {max 141.7 min -10.6} count {max 12 min 32}
    clock pass: 0 cell changes, 2 nets to reroute
    after the clock pass: slow {max -89.7 min -9.2} fast {max 141.7 min -9.3} count {max 12 min 17}
    [INFO RSZ-0051] Resized 18 instances: 3 up, 0 up match, 0 down, 15 VT
    [INFO RSZ-0032] Inserted 135 hold buffers.
    150 cell changes, 150 in the repair pass, 272 nets to reroute
    after: slow {max 5.3 min 17.9} fast {max 159.8 min 8.6} count {max 0 min 0}
    port registers about the mean: SS -41.7 to 30.1 ps, FF -37.7 to 28.0 ps

The clock pass routed clean (150, 135, 111, 33, 4, 2, 2, 0 violations), and the
repair pass went from 3,983 down to 12, where it stayed six iterations, and then to 0.
No violation was left in the router's own check, where run 45 kept 283. The stage took
5,337 s. The lane's sign-off on it (``scripts/signoff.sh lane``, 1,037 s)::

    FAIL  slack        39 of 40 items passed
          fail pending/setup/func/SS: nothing fails under the pending row fde_lane:slack:setup/func/SS: remove the row
    PASS  clocks       13 of 13 items passed
    PASS  drc, lvs, routing, electrical, ir, power, rtl, gatesim, mutants and the rest
    figures: ... setup_slack_ns=0.005258 hold_slack_ns=0.008479 ...
    SIGNOFF FAIL fde_lane (not signed off): 26 passed; failed: slack

Setup at SS is met by 5.3 ps and hold by 8.5 ps, and the only failure is the pending
row that no longer holds a miss. With that row taken out of the clone's pending list (as in this record's commit), a full lane sign-off of run 52 gave::

    PASS  slack        39 of 39 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS fde_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

This is a lane of its own, not a full ``make signoff``, so the top's level row stays.

==========================  ===============  ===============
lane ECO                    run 45           run 52
                            (c9781e8)        (59576ab)
==========================  ===============  ===============
setup at SS, ECO session    -2.6 ps          +5.3 ps
setup at SS, sign-off       -2.6 ps          +5.3 ps
hold at FF                  +7.6 ps          +8.5 ps
ECO hold buffers            146              135
router's own check          283              0
ECO stage                   4,004 s          5,337 s
==========================  ===============  ===============

Two starts of make signoff (runs 50 and 51)
-------------------------------------------

``make signoff`` was started on a clean clone of 59576ab at 18:21:34 UTC (run 50).
Its lane synthesis gave the netlist of runs 45 (md5 4f7a6d08), but the placement did
not repeat: two flops of ``u_fft.u_stage5_delay`` (``line[1][0]`` and ``line[1][56]``)
stand mirrored against run 45, the only difference in the DEF after
``optimize_mirroring``. The detailed route then reached 1 violation on M3 in its
14th iteration and kept it. One of its last iterations had run 26 minutes without a
line in the log, 89 minutes into the route, when the run was stopped at 20:03.

The second start on a new clone (run 51, 20:04:01) placed exactly as run 45 did
(same DEF), yet its clock tree stage differs from run 45's from the detailed
placement of the new buffers on (HPWL 176,345.9 um against 176,346.1 um before
legalisation, 213 hold endpoints against 214), and it is the same as run 50's. The
lane's flow so does not repeat exactly from placement on, at a fixed thread count,
and the cause was not found. Run 51's route went 14,191, 2,427, 1,830, 402 and so on
down to 1 and then 0 violations in 2,532 s. The run was stopped at 21:03, 4 minutes
into the lane's ECO stage, when the route's progress was taken for the stall of run
50. ``make`` then ran the lane's ECO stage and the lane's sign-off in the same clone
(run 52, above). The top was not built on it.

Flat timing against the lane views
----------------------------------

The top times each lane by its Liberty view, and flat timing times the same paths
through the lanes' netlists and SPEF. On run 46 the two differ by 76 to 104 ps on
lane 7's scan inputs and by about 21 ps on ``sym_ready``. Each path was split into
its parts at SS, in sessions on run 45's and 46's final databases (the hierarchical
slack here is from an ``sta`` session, 1.8 ps above sign-off's, which takes another
reference register):

==========================================  ===========  ===========  ==========
ps                                          scan_in[5]   scan_in[4]   sym0_ready
                                            lane 7       lane 7       lane 0
==========================================  ===========  ===========  ==========
hierarchical slack                          +45.0        +79.9        +1.4
flat slack                                  -31.0        -23.8        -19.8
slow edge at the lane pin, inside the lane  60.5         93.6         -1.2
derate on the lane's data path              12.5         10.0         18.9
derate on the lane's capture clock          12.0         10.2         12.0
real clk_core slew against the view's edge  -7.1         -7.1         -8.5
lane SDC's driving cell in the view         -3.0         -4.2         -3.6
other (wire, clock pin load, reference)     1.2          1.3          3.6
==========================================  ===========  ===========  ==========

Every setup arc of the lane's view is a scalar, the lane's own data delay less the
capture clock latency plus the setup time, without the SDC's 5% derates.
``write_timing_model`` leaves them out, and setting the lane cells' derate to 1.0 in
flat recovered 27.8, 25.0 and 31.2 ps on these three paths. The view also holds no
``max_transition`` on its pins, so the top never checked the slew at a lane pin. On
lane 7's ``scan_in[4]`` an INVx3 drives 55.9 fF and the edge reaches 579 ps at the
lane's first cell, above the top's 320 ps, and the first hold buffer inside the lane
then takes 112.0 ps instead of 26.5 ps. The SI paths are false in functional mode
(``scan_en`` held at 0), but the SDFHx1 SI pin has an unconditional setup arc, so the
case analysis does not remove them, and the slow edge is an electrical fault in every
mode.

With 688e2c8 each view session times every arc's worst paths with and without the
derates and writes the difference into the model (the late side for setup, the early
side for hold, the ratio on clock-to-output tables). Timed without derates, the
rebuilt arcs match ``write_timing_model`` to 0.01 ps on all 1,106 check arcs. At SS
this adds 8.2 to 31.1 ps to setup arcs (``sym_ready`` 31.1), 8.6 to 26.4 ps to hold
arcs and 9 to 29 ps to clock-to-output arcs, and TT and FF take about 0.74 and 0.6 of
that. With 36930d0 every input pin gets a 320 ps ``max_transition``, the top's own
limit, so the top's ``repair_design`` buffers long nets into lane pins.

Run 53 is the top of a508ea2 with both view commits, built from run 45's routed lane
(floorplan to ECO, 4 threads, about 2 h 20 min). At placement the top was at -85.4 ps
(run 46: -57.9 ps), at global route -4.7 ps, and the ECO took -60.3 ps at 6_final
(lane 7's scan pipeline and ``scan_out[45]``) to +8.5 ps, with no violation left in
the router's own check::

    figures: setup_slack_func_SS_ns=0.008786 hold_slack_func_FF_ns=0.005188 hold_slack_shift_FF_ns=0.004201
    PASS  electrical   13 of 13 items passed

Sign-off's slack item fails only on run 46's pending row, which no longer fails. The
six paths at SS (ps):

==================  ===============  ===============  ===============  ===============
path                run 46, views    run 46, flat     run 53, views    run 53, flat
==================  ===============  ===============  ===============  ===============
lane 7 scan_in[5]   +45.0            -31.0            +22.9            +2.8
lane 7 scan_in[4]   +79.9            -23.8            +11.0            -3.1
sym0_ready          +1.4             -19.8            +22.4            +32.4
sym1_ready          +11.2            -12.1            +20.0            +29.6
sym2_ready          +6.3             -14.5            +14.0            +22.6
sym3_ready          +5.4             -15.4            +13.9            +22.6
==================  ===============  ===============  ===============  ===============

No lane pin is above 320 ps now, against 11 in run 46 (lane 7's six scan inputs are
at 98 to 134 ps). The top's hold buffers on ``sym_ready`` (about 70 ps in run 46) are
not in run 53, and why the top's hold repairs no longer add them was not traced.
Flat timing of run 53::

    func   slow   setup       -5.7       -50.3  FAIL
    func   fast   hold        -2.3        -2.3  FAIL
    shift  fast   hold        -1.9        -2.8  FAIL
    (func slow hold +40.7, func fast setup +205.9, shift slow setup and hold pass)

Flat setup is -5.7 ps (from -31.0), on ``u_scan_pipe7.lane_in[1]_reg`` to lane 7's
``start_load_q_reg/SI``: an edge under 320 ps still slows the lane's first cell by 14
to 20 ps, which a scalar arc does not show. Flat hold at FF misses by 2.3 ps on
``sym0_ready`` to ``u_lane0/u_out_fifo.write_index[1]_reg/D``, where the views give
+5.1 ps, since they still take a sharp clk_core edge. The shift-mode hold miss at FF
(-1.9 ps, ``scan_in[18]`` to ``u_scan_pipe3.lane_in[0]_reg/D``) lies in the top alone,
was +10.4 ps in run 46, and the ECO repairs hold in the functional mode only. The
top's sign-off passes slack on the same database (hold at FF +5.2 ps in func and
+4.2 ps in shift), so these are the flat check's misses.

The two guards of the new view writer (an arc with no path to time, and a count of
rewritten lines) were not seen to fail on a bad input. The hand-off views
(``flow/handoff.tcl``) are written by ``write_timing_model`` too and still lack the
derates. The placed views of 36930d0 were written from run 45's placed lane (151 s
and 134 s for SS and FF), as CI writes them.

Open after this record
----------------------

- No ``make signoff`` ran to its end on this record's flow, so the pending rows of
  record 24 stand. Run 52 (the lane) and run 49 (the top) give the ECO margins'
  effect on single levels, and run 53 the views' on the top.
- Flat timing: setup -5.7 ps from the slew at lane 7's scan inputs below the limit,
  hold -2.3 ps at FF from the views' sharp clk_core edge (the views should be written
  with the top's clock slew on clk_core), and a shift-mode hold miss that the ECO does
  not repair.
- The lane's flow does not repeat from placement on (runs 45, 50 and 51).
- The lane's ECO route keeps violations in the router's own check (run 45: 283).
- Item 5 and DRC stay as in record 24.
