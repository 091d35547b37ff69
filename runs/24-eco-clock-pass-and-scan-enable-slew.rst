ECO clock pass, scan enable slew and make signoff (runs 42 to 48)
=================================================================

Record 23 left two misses at the lane and one at the top. At the lane, the ECO
stage timed the clock nets it had edited without parasitics, so its hold repair
missed the delayed leaf by 0.6 ps at FF (run 40). At the top, one engine scan
enable net kept 384.2 ps of slew at SS through every repair (run 38). This record
fixes both in the ECO stage, makes the lane's synthesis repeat, and runs ``make
signoff`` on the result.

Commits since record 23:

- 1fd72f5: lane synthesis sorts the wires after ``splitnets``, so the netlist is the
  same in every run.
- b2b3a09: the ECO stage routes and extracts its edited clock nets before the
  repairs (the clock pass).
- 016f78f: the ECO's ``repair_design`` runs with the functional SDC's port constants
  lifted, so it sees the scan enable nets.
- c9781e8: the lane's setup and port skew rows and the top's level row leave the
  pending list. ``make signoff`` ran on this commit.
- f41c827 and 76f45cd, after that run: a setup repair by threshold voltage swap on
  the final extraction, taken out again by 342a768 (runs 47 and 48). The flow at the
  end of this record is that of c9781e8.

Synthesis order
---------------

Run 37's lane netlist held run 33's cells in another order, from the same inputs.
Both netlists hold the same lines, sorted, and differ only in the block of 598 BUFx2
that ``insbuf`` adds, whose names and order follow the order of the module's
connections. The clean after ``splitnets`` rebuilds those connections in wire order,
and that order follows heap addresses. The synthesis was repeated under each
condition below, and only Yosys's ``-M`` option, which randomizes heap addresses,
changed the netlist:

==================================================  ==============================
condition                                           netlist
==================================================  ==============================
two checkout paths of different length              same as run 33's
run 37's settings file, ``env -i``, empty HOME      same as run 33's
THREADS=1, LANG=C, ASLR off, long environment       same as run 33's
``yosys -M``, twice                                 two new orders
with 1fd72f5, the four cases above and ``-M`` x 4   one netlist in every run
==================================================  ==============================

What shifted the heap in run 37 was not found. With the wires sorted by name
(1fd72f5) the netlist no longer depends on it. It differs from both earlier netlists
in the buffers' names and order only, so ``make signoff`` on c9781e8 places a new
lane. The top sources the same script and was not compared before this run.

Clock pass at the lane (run 42)
-------------------------------

A net whose pins change loses its extracted parasitics in the ECO session, and the
timer takes it as an ideal wire. In run 40 the hold repair so found no need for a
buffer behind the delayed ``start_count`` leaf, which missed hold at FF by 0.6 ps
once routed. With b2b3a09, when a leaf is moved or delayed, the stage legalises the
new cells, routes the changed nets, extracts and reads the new SPEF, and only then
repairs. Run 42 is that stage (the script of b2b3a09, before 016f78f) on run 37's
routed lane, 8 threads::

    port clock: moved up clkbuf_4_8_0_clk_core_regs ... (seven leaves, as in run 40)
    port clock: delayed  port_clock_buffer_9: 16 port registers up to 48.2 ps ahead of the mean at SS
    clock pass: 1 cell changes, 4 nets to reroute
    after the clock pass: slow {max -115.7 min -7.1} fast {max 130.4 min -6.7} count {max 7 min 20}
    [INFO RSZ-0051] Resized 29 instances: 7 up, 0 up match, 0 down, 22 VT
    [INFO RSZ-0032] Inserted 73 hold buffers.
    130 cell changes, 129 in the repair pass, 221 nets to reroute
    after: slow {max 0.8 min 13.6} fast {max 153.1 min 8.1} count {max 0 min 0}
    port registers about the mean: SS -44.3 to 24.8 ps, FF -43.4 to 17.3 ps

The seven moved leaves hang on ``clk_core_regs`` and the delay buffer behind
``clknet_0_clk_core_regs``, so four nets were rerouted. Setup at SS fell to -115.7 ps
after the clock pass (``sample_count[23]``, on a moved leaf, review case C18), and
the setup repair took it to +1.1 ps by sizing alone. Each detailed route took about
21 minutes (clock pass 180, 120, 128, 30, 2, 1, 0 violations; repair pass 2,308, 263,
255, 30, 4, 4, 0), so the stage took 52 minutes against run 37's 27. The stage then
stopped on its report, at ``tee -variable`` (can't read "rt_design_area"), after
writing its database and SPEF. A new session on the same database read the same
line, and the cause was not found. b2b3a09 forms the area line without ``tee``.
Sign-off of run 42, ``--only slack,clocks,electrical``::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        39 of 40 items passed
          fail pending/setup/func/SS: nothing fails under the pending row fde_lane:slack:setup/func/SS: remove the row
    FAIL  clocks       13 of 14 items passed
          fail pending/port_skew/func/SS/clk_core: nothing fails under the pending row ...: remove the row
    figures: period_ns=0.941 setup_slack_ns=0.00097 hold_slack_ns=0.007801

Both of the lane's pending rows hold no miss, so c9781e8 removes them.

Run 44 was the stage of c9781e8, with the scan enable repair too, on the same layout at
4 threads. It was stopped in its clock pass, when free memory fell to 9 GB beside
run 45's detailed route, and has no result.

==========================  ===============  ===============  ===============
lane, sign-off on run 37    run 37 (ECO of   run 40 (ECO of   run 42 (ECO of
layout                      d8b4cf0)         fa75401)         b2b3a09)
==========================  ===============  ===============  ===============
setup at SS                 -4.4 ps          -1.2 ps          +0.97 ps
hold (worst corner)         met              -0.6 ps (FF)     +7.8 ps
port skew at SS             47.4 ps (early)  met              met
ECO hold buffers            85               79               73
ECO stage                   27 min           not timed        52 min
==========================  ===============  ===============  ===============

Scan enable slew at the top (run 43)
------------------------------------

A session on run 38's ECO database, loaded with the functional SDC, reported the ten SE
pins at up to 384.25 ps against 320 ps, and ``repair_design`` found nothing to do.
With the case analysis on ``scan_en`` removed, the same command found one slew
violation and inserted one buffer, and the SE pins then reported no violation. So
``repair_design`` passes over nets that the mode holds at a constant, and the
functional SDC holds ``scan_en`` and ``test_mode`` at 0 in every stage. With
016f78f the ECO stage lifts the SDC's port constants while ``repair_design`` runs and
sets them again afterwards. A ``set_case_analysis`` line that the stage cannot read
stops it, and the parser was seen to stop on a line on ``get_pins``.

Run 43 is that ECO stage on run 38's routed top (``6_final.odb``, its SPEF extracted
again since ``make`` had removed it, with the same ``before`` figures as run 38)::

    repair_design with the constants on test_mode, scan_en lifted
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 325 hold buffers.
    330 cell changes, 330 in the repair pass, 621 nets to reroute
    after: slow {max 2.1 min 42.7} fast {max 190.1 min 12.4} count {max 0 min 0}

Sign-off of run 43, ``--only electrical,slack``::

    FAIL  electrical   13 of 14 items passed
          fail pending/slew/*: nothing fails under the pending row fde_top:electrical:slew/*: remove the row
    PASS  slack        42 of 42 items passed
    figures: period_ns=0.941 setup_slack_ns=0.001843 hold_slack_ns=0.006047

Slew passes, so 016f78f removes the row. The earlier stages still repair with the
constants in place, and the ECO stage is the only one that sees those nets.

make signoff on c9781e8 (runs 45 and 46)
----------------------------------------

``make signoff`` ran from a clean clone of c9781e8 with an empty ``build/``, started
2026-12-23 13:48:30 UTC. Run 45 is its lane and run 46 its top. The lane's synthesis
netlist is the one of 1fd72f5's trials (md5 4f7a6d08), so the new ordering held in a
clean checkout.

The lane routed clean (6_3_route 1,884 s). Its ECO stage moved six leaves up and
delayed the ungated port chain's leaf, as in run 42::

    before: slow {max -86.5 min -6.8} fast {max 142.7 min -14.4} count {max 12 min 34}
    clock pass: 1 cell changes, 4 nets to reroute
    after the clock pass: slow {max -85.6 min -7.5} fast {max 143.2 min -13.6} count {max 10 min 31}
    repair_design with the constants on test_mode, scan_en lifted
    [INFO RSZ-0051] Resized 12 instances: 3 up, 0 up match, 0 down, 9 VT
    [INFO RSZ-0032] Inserted 146 hold buffers.
    156 cell changes, 155 in the repair pass, 293 nets to reroute
    after: slow {max -2.6 min 18.7} fast {max 159.0 min 7.6} count {max 3 min 0}
    port registers about the mean: SS -39.9 to 21.9 ps, FF -38.7 to 15.9 ps

The clock pass's route stopped twice on DRT-1231 at scan enable pins it had not been
given (``u_out_fifo.sym_data[10]_reg/SE``, then a delay line register's SE), and the
stage rerouted those nets as designed. Its third round then stayed at 283 violations
from about the tenth iteration to the 64th, and the repair pass's route ended at the
same 283 (41 shorts, 205 spacing, most of them between the edited clock nets
``clk_core_regs``, ``clknet_0_clk_core_regs`` and ``port_clock_ungated_net_9`` and
their neighbours). Sign-off's own routing, DRC and LVS checks read none of them on
the written database (0 rule violations, 0 shorts, 0 opens, 258 DRC rules clean), and
why the router keeps them was not found. The 64 iterations made the ECO stage take
4,004 s, against 1,620 s in run 37.

Lane sign-off (963 s, beside the top's build)::

    FAIL  slack        38 of 39 items passed
          fail setup/func/SS: -0.002568 ns (at least 0), ce_data[33]_reg/QN to u_weighting.product_im_sum[13]_reg/D; 3 of 14705 endpoints miss
    PASS  clocks       13 of 13 items passed
          port_skew/func/SS/clk_core: 0.039864 ns (at most 0.04705), wt_data_q[0]_reg/CLK
    SIGNOFF FAIL fde_lane (not signed off): 26 passed; failed: slack

Port skew now passes with 7.2 ps to spare, and hold passes at every corner (+7.6 ps
at FF). The one miss is setup at SS by 2.6 ps on three internal paths into the
weighting's product sums. The setup repair had met them at +0.8 ps on estimated
wires, and the repair pass's route took that back (the open part of review case C16).

The top (run 46) was built on run 45's lane. Its detailed route took 1,312 s. The
ECO stage lifted the port constants and found no slew violation on the routed top,
and its route kept 96 violations in the router's own check after two rounds, which
sign-off's routing, DRC and LVS checks do not see either::

    before: slow {max -17.9 min 11.4} fast {max 219.6 min -10.0} count {max 5 min 1}
    repair_design with the constants on test_mode, scan_en lifted
    [INFO RSZ-0051] Resized 15 instances: 4 up, 0 up match, 0 down, 11 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    268 cell changes, 268 in the repair pass, 513 nets to reroute
    after: slow {max 1.5 min 52.0} fast {max 222.3 min 19.8} count {max 0 min 0}

RSZ-0032 again counts fewer hold buffers than the change list holds. Sign-off
(1,643 s)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        41 of 42 items passed
          fail setup/func/SS: -0.000425 ns (at least 0), sym0_ready to u_lane0/sym_ready; 1 of 11013 endpoints miss
    OPEN  drc          3 of 5 items passed (64 M4.S.2 and 3,498 M4.W.3 markers, the 'tool:' row)
    FAIL  levels       (the lane's own run is SIGNOFF FAIL)
    SIGNOFF FAIL fde_top (not signed off): 25 passed; failed: slack, levels; open: drc

Slew passes, so the scan enable repair held in a full run. Setup at SS misses by
0.4 ps on ``sym0_ready`` into lane 0, through ``hold7345``, a hold buffer the ECO
added. The ECO session timed that path at +1.5 ps with the buffer on an estimated
wire. The lane's hold repair keeps 10 ps of setup margin, and the top's keeps none.
Hold passes at every corner in both modes, and so do clocks, routing, LVS, IR, rtl,
gatesim, mutants and power. ``make drc-black-boxes`` passes on all markers.

Own checks, beside the top's sign-off (1,764 s)::

    PASS four-state, scan-shift-lane, scan-shift-top, check-floorplan, check-floorplan-top,
         check-vt-lane, check-vt-top, drc-black-boxes, and every -bad case
    FAIL flat-timing, FAIL clock-table

==============================  ===================  ===================
own check                       run 38               run 46
==============================  ===================  ===================
flat setup at SS (func)         -59.5 ps             -31.0 ps
flat hold at FF (func)          -7.2 ps              +5.2 ps
item 5, insertion at SS         704.2 ps             701.3 ps (lane 4)
skew across partitions, SS      60.9 ps              26.0 ps
R10 at SS and FF                6.1 and 38.6 ps      4.6 and 45.8 ps
item 4 (fclk) at SS             212.5, 38.6, 10.0    210.8, 42.1, 9.0 ps
==============================  ===================  ===================

Flat timing now meets hold. Its setup miss is on lane 7's scan inputs timed in
functional mode (``u_scan_pipe7.lane_in[5]_reg`` to ``u_lane7/ce_data[15]_reg/SI``)
and on ``sym_ready`` into lanes 0 to 3 (down to -19.8 ps), the view gap of record 23,
on which nothing was changed. R10 is computed from the table's partition means (the
top's registers against the mean of the eight lanes).

The hand-off read-back gives the lane's functional setup at SS as -2.6 ps, as
sign-off does, and its shift-mode hold on the stat outputs at -79.4 ps at SS and
-84.3 ps at FF where sign-off passes (record 23 left that open). The top's read-back
passes at every corner in both modes, with setup at SS +1.5 ps on ``u_lane0/sym_ready``
where sign-off gives -0.4 ps.

Stage times
~~~~~~~~~~~

``make signoff`` ended 2026-12-23 17:27:09 UTC, after 3 h 39 min. From ``make``'s
output: lane synthesis 42 s, floorplan to scan 46 s, placement 167 s, clock tree 55 s,
global route 241 s, shift-mode hold 63 s, detailed route 1,884 s, final 45 s, ECO
stage 4,004 s, sign-off 963 s beside the top's build. Top synthesis 17 s after the
lane's views, floorplan to scan 90 s, placement 164 s, clock tree 59 s, global route
742 s, shift-mode hold 53 s, detailed route 1,312 s, final 30 s, ECO stage 1,809 s,
sign-off 1,643 s with the own checks beside it (1,764 s), then the hand-off. Against
record 23 the ECO stages took 53 minutes longer in all, most of it in the lane's
stuck clock-pass route.

Threshold voltage swap on the routed wires (runs 47 and 48)
-----------------------------------------------------------

Run 47 read run 45's ECO database and SPEF and ran ``repair_timing -setup -sequence
vt_swap`` alone. It swapped three cells (``_66528_`` AND2x2 L, ``place4728`` BUFx2
R and ``place3750`` BUFx3 R, all to SL, with the same LEF and GDS shapes on M1) and
gave setup +4.5 ps at SS with hold unchanged. Sign-off's LVS on the result found 7
nets open: the swap had dropped the wires of every net on the swapped cells in the
session (``u_weighting.read_bank`` is written with no route at all). The same swap
followed by a reroute of those seven nets in the ECO session (run 48) ended with
connectivity errors on thousands of nets in the detailed route and signal 11. The
step was committed (f41c827) before run 48 and taken out again (342a768), so the
flow at the end of this record is that of c9781e8.

Open after this record
----------------------

- Setup at SS misses by 2.6 ps at the lane and 0.4 ps at the top, both on paths
  through cells that the ECO's repair pass placed on estimated wires. The top's hold
  repair has no setup margin. A setup repair after the final route must not drop the
  wires of the cells it changes (runs 47 and 48).
- The lane's ECO route keeps 283 violations in the router's own check around the
  edited clock nets, which sign-off does not see, and spends 64 iterations on them.
- Item 5 (701.3 ps at SS) and flat setup (-31.0 ps) fail, with no new attempt in this
  record. DRC stays on its 'tool:' row.
- The ``tee -variable`` failure after two routes in one session was not explained.
