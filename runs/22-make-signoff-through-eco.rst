make signoff through the ECO stage (runs 33 and 34)
====================================================

This record holds one ``make signoff`` from a clean clone of commit 378b93a with an
empty ``build/``, started 2026-12-22 23:54:38 UTC. Run 33 is its lane and run 34 its
top. It is the first full run on the output FIFO's new drop rule (f65d0d5) and the
first that signs off the ECO stage's databases at both levels. Two commits came
after record 21:

- 282eb39 makes the ECO stage's result the final database (``FINAL_STAGE=7_eco``) at
  both levels and in both sign-off configurations, since both ECO routes converged in
  runs 31 and 32. The own checks now run beside the top's sign-off, one at a time,
  and the DRC stand-in after it, because it reads the sign-off's DRC report.
- 378b93a lets the top's leaf split pass over the tree builder's dummy loads
  (``clkload*``). In run 27 the engine leaf behind the TT clock slew miss (62.8 ps
  on ``u_engine.u_datapath.carry_im[45]_reg/CLK``) held 16 registers over 81 um and
  one dummy load, and the split skipped it for that dummy. On run 27's placement
  the clock-tree stage then split 11 leaves instead of 4, and that leaf became two
  of 8 registers each.

Stage times
-----------

Times from ``make``'s output. The lane builds on 8 threads, the top places on 4
and routes on 8, and the lane's sign-off runs beside the top's build.

.. list-table::
   :header-rows: 1

   * - stage
     - lane (s)
     - top (s)
   * - synthesis
     - 49
     - 17 (after 138 of lane views)
   * - floorplan, ports, grid, scan
     - 53
     - 95
   * - placement
     - 182
     - 144
   * - clock tree
     - 66
     - 68
   * - global route and repair
     - 236
     - 573
   * - shift-mode hold
     - 58
     - 48
   * - detailed route
     - 2,140
     - 1,368
   * - final, GDS, picture
     - 52
     - 48
   * - ECO stage and its GDS
     - 1,822
     - 1,874
   * - sign-off
     - 982 (beside the top's build)
     - 1,811, with the own checks beside it (1,945 in all)

Lane (run 33)
-------------

The lane routed clean in 22 iterations (13,189, 1,957, 1,428, 261, 160, 11, then
single figures to 0), in 2,140 s. The routed database missed setup by 110.8 ps on
one scan input. The shift-mode stage had put 13 hold buffers in a row on
``scan_in[5]`` to ``u_weighting.u_ce.even_im[7]_reg/SI``, and the functional SDC
times that SI pin against clk_core with the 565 ps input budget::

                      565.0  847.2 v input external delay
     1    0.9   12.0    3.1  850.3 v scan_in[5] (in)
     1    0.6   10.6   28.7  879.0 v hold7258/Y (BUFx2_ASAP7_75t_R)
     ...
     1    3.1   23.5   39.7 1256.3 v hold7224/Y (BUFx2_ASAP7_75t_R)
                            -116.8   slack (VIOLATED)

The other misses were the ce_data port registers' internal loads (-22.7 ps,
``ce_data[22]_reg`` to ``u_weighting.product_im_sum[13]_reg``) and the bank address
(-17.8 ps). The ECO stage took 1,814 s:

::

    before: slow {max -110.8 min -6.2} fast {max 132.2 min -7.7} count {max 12 min 25}
    [INFO RSZ-0051] Resized 19 instances: 7 up, 0 up match, 0 down, 12 VT
    [INFO RSZ-0032] Inserted 125 hold buffers.
    140 cell changes, 255 nets to reroute
    after: slow {max 0.8 min 17.2} fast {max 168.1 min 9.7} count {max 0 min 0}

Its route went 1,276, 454, 418, 119, 52, 7, 6, 6, then 0 violations. Sign-off on
the ECO database (982 s beside the top's build)::

    FAIL  slack        39 of 44 items passed
          fail pending/setup/func/SS: nothing fails under the pending row fde_lane:slack:setup/func/SS: remove the row
          (and the same for output setup at SS and hold at SS, TT and FF)
    FAIL  clocks       12 of 13 items passed
          fail port_skew/func/SS/clk_core: 0.049446 ns (at most 0.04705), stat_events[3]_reg/CLK at 0.3053, mean 0.2559; 15 of 309 port registers over
    SIGNOFF FAIL fde_lane (not signed off): 25 passed; failed: slack, clocks

Every timing and electrical limit of the lane is met at every corner in both
modes. Worst slacks: setup +0.8 ps (``next_block[0]`` to ``bank_address[8]``),
output setup +10.4 ps (``ce_data[18]``), hold +9.5 ps at FF (``wt_data[58]``), clock
pin slew 46.2 ps at TT. The five slack rows of ``signoff/pending`` are stale and are
removed.

The one miss is port skew at SS, by 2.4 ps. The 15 registers over are the stat
outputs' registers, which come 49.4 ps after the lane's mean (44.3 ps in run 29).
They hang on the tree builder's ungated branch, which extracts late, and not on a
designed branch. This is case C14 of the design review. Their own leaf on the
ungated port chain, at the tap that puts them at the mean, is the next attempt.

============================  ==============  ==============
lane, sign-off                run 29          run 33 (ECO)
============================  ==============  ==============
setup at SS                   -7.6 ps         +0.8 ps
output setup at SS            -11.7 ps        +10.4 ps
hold at SS, TT, FF            -10.0 ps        +16.7, +11.7, +9.5 ps
port skew at SS               46.1 ps         49.4 ps (limit 47.05)
slew                          met             met
============================  ==============  ==============

Top (run 34)
------------

The top was built on run 33's ECO database. The clock-tree stage split 11 leaves.
Detailed routing converged in 7 iterations (7,669, 798, 507, 7, 3, 3, 0), and the
routed top missed setup by 4.0 ps on one scan output (``u_scan_pipe7.port_out[4]_reg``
to ``scan_out[46]``). The ECO stage::

    before: slow {max -3.1 min 35.9} fast {max 205.6 min 8.8} count {max 1 min 0}
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0046] Found 321 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    323 cell changes, 640 nets to reroute

The change list holds 322 new BUFx2 against the 4 that RSZ-0032 reports, for the 321
endpoints below the 10 ps hold margin at FF (none below zero). The message's count was
not explained. The route stopped in its second iteration on DRT-1231 (``Pin
u_band2.store_en_reg/SE does not have access point``), and the stage routed again
with that pin's net added. The second round started at 513 violations, against 410
at the start of the first, and held at 109 from its fifth iteration on, with its
later iterations taking no time::

    violation types: Metal Spacing 70, Short 36, Lef58EolKeepOut 3, all on M2
    75 of 109 involve a clock net (non-default rule) and most of those a rail

Sign-off holds nets with a non-default rule to the LEF's spacing and finds no short,
no rule violation and no open in its routing and LVS checks, so the 109 stand
against the router's own model, wider clock wires included. They were not read one by
one. A second round that starts from the wires of a stopped first round is the
likely cause: a fresh session with the DRT-1231 nets routed from the start would
avoid it, and it was not tried in this run.

Sign-off on the ECO database (1,811 s)::

    FAIL  electrical   13 of 14 items passed
          fail pending/slew/*: nothing fails under the pending row fde_top:electrical:slew/*: remove the row
    FAIL  slack        42 of 44 items passed
          fail pending/setup/func/SS: nothing fails under the pending row fde_top:slack:setup/func/SS: remove the row
          fail pending/output_setup/func/SS: nothing fails under the pending row fde_top:slack:output_setup/func/SS: remove the row
    FAIL  clocks       10 of 11 items passed
          fail pending/slew/*: nothing fails under the pending row fde_top:clocks:slew/*: remove the row
    OPEN  drc          3 of 5 items passed
          fail rule/M4.S.2: 72 of 'Min. horizontal spacing between M4 : 40nm' ...
          fail rule/M4.W.3: 3602 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    OPEN  levels       0 of 1 items passed
    SIGNOFF FAIL fde_top (not signed off): 23 passed; failed: slack, clocks, electrical; open: drc, levels

Every check that judges the top's own layout passes: setup +3.6 ps and hold +12.8 ps
in both modes at every corner, slew, load and clock pin slew (the TT miss of run 27
is gone with the leaf split), routing, LVS, IR (0.73% and 1.11%), rtl, gatesim and
power (725.8 mW, an estimate). The four failing items are pending rows that this run
made stale, and they are removed. DRC stays on its 'tool:' row, tried again here
with the same 3,602 and 72 markers, and ``make drc-black-boxes`` passes on them. The
level check follows the lane.

=============================  ===============  ===============
top, sign-off                  run 27           run 34 (ECO)
=============================  ===============  ===============
setup at SS                    -3.6 ps          +3.6 ps
output setup at SS             -11.5 ps         met
hold, both modes               met              +12.8 ps
slew pins over 320 ps          3                0
clock pin slew at TT           62.8 ps          met
=============================  ===============  ===============

Own checks
----------

From ``make signoff``, beside the top's sign-off, on the ECO databases::

    PASS four-state, scan-shift-lane, scan-shift-top (52 chains), check-floorplan,
         check-floorplan-top, check-vt-lane (SLVT 0.7%), check-vt-top (0.0%),
         drc-black-boxes, and every -bad case
    FAIL flat-timing, see build/signoff/flat-timing.log
    FAIL clock-table, see build/signoff/clock-table.log

The clock table meets item 4 in all eight lanes at SS and FF (fclk insertion 208.8 ps,
capture skew 37.1 ps and top route 10.1 ps at most at SS) and the skew across
partitions (24.1 ps at SS, 59.1 ps at FF). Item 5 fails at SS in every partition,
at 672.2 to 695.9 ps in the lanes and 656.7 ps for the top's registers against 590
ps, and passes at FF (473.3 ps). R10 holds: the top's registers sit 4.6 ps from the
lanes' mean at SS and 46.1 ps at FF.

Flat timing in ``make signoff`` ran the script of 378b93a. Its shift-mode hold miss
at FF (-53.5 ps) and part of its functional hold miss came from the reference pin of
the top's port budgets, which the flat session took from all registers, lanes
included. Commit 68d26f2 takes it from the top's own registers, as the top's own
sessions do (on run 27 the shift hold at FF went from -29.4 to +13.2 ps, and the
func SS scan output from -13.8 to -11.5 ps, sign-off's figure). Run again with that
script on run 34's databases, by hand in a clone beside the other runs::

    FAIL flat_timing func slow setup: WNS -34.9 ps, TNS -49.2 ps
    PASS flat_timing func slow hold: WNS 38.3 ps
    PASS flat_timing func fast setup: WNS 206.7 ps
    PASS flat_timing func fast hold: WNS 4.0 ps
    PASS flat_timing shift slow hold: WNS 35.9 ps
    PASS flat_timing shift fast hold: WNS 10.1 ps
      worst setup -34.9 ps to u_lane7/u_weighting.u_ce.even_im[7]_reg/SI from u_scan_pipe7.lane_in[5]_reg/CLK
      worst setup -6.1 ps to u_lane0/u_out_fifo.used[4]_reg/D from sym0_ready

Both misses cross the lane boundary on paths that each level meets on its own. The
top times the lane by its Liberty view, whose check arcs are scalars written at the
lane's own input slew and carry none of the lane's OCV. On run 27 that made the view
69.4 ps optimistic on a lane 7 scan input with a 339.5 ps slew at the pin, and the
top's slew check never saw that pin, since the view gives it no limit. The fixes
are a max_transition on the view's input pins, about 20 ps of setup margin in the
top's repairs at lane inputs until the views carry OCV, and buffering of the long
scan nets into lanes 6 and 7.

Hand-off views
--------------

``make signoff`` then built the hand-off views of both levels from the ECO databases
and read each back once (``make handoff handoff-readback``, in the same command). The
read-back's worst slacks beside sign-off's, in ps::

    fde_lane func SS setup: worst 0.8 ps at u_weighting.bank_address[8]_reg/D       (sign-off +0.8)
    fde_lane func FF hold:  worst 4.1 ps at u_fft.u_stage1_delay...u_macro/wdata_in[13] (sign-off +9.5)
    fde_top func SS setup:  worst 1.5 ps at scan_out[43]                             (sign-off +3.6)
    fde_top func FF hold:   worst 16.7 ps at u_ce_store4.u_macro/wd_in[0]            (sign-off +12.8)
    fde_lane shift SS hold: worst -55.9 ps at stat_sample_count[1], 47 endpoints below 0
    fde_lane shift FF hold: worst -71.5 ps at stat_sample_count[1], 52 endpoints below 0

In functional mode the read-back agrees with sign-off within 2.1 ps of setup and
5.4 ps of hold. In shift mode the lane's read-back puts the scan_clk mean 142.2 ps
(SS) and 75.3 ps (FF) later than sign-off, which accounts for the SS figure but
leaves at least 15.1 ps of the FF one unexplained. The integration notes' earlier
explanation (OpenSTA passes no rising edge through a clock gate whose enable is held
at 1 in a plain session) was not confirmed for this run.

Release verdicts
----------------

``signoff run --release`` on the same databases, each with its own ``--out``:

- fde_lane (1,196 s, with the pending list of 378b93a)::

      FAIL  slack        39 of 44 items passed
      FAIL  clocks       12 of 13 items passed
            fail port_skew/func/SS/clk_core: 0.049446 ns (at most 0.04705) ...
      PASS  record       17 of 17 items passed
      SIGNOFF FAIL fde_lane (not signed off): 26 passed; failed: slack, clocks

  The slack items are the five stale pending rows. The rtl check, which failed under
  --release on release 1.0's earlier lane (records 15 and 16), passes. Run again with
  those rows removed (1,198 s)::

      FAIL  clocks       12 of 14 items passed
            fail port_skew/func/SS/clk_core: 0.049446 ns (at most 0.04705), stat_events[3]_reg/CLK at 0.3053, mean 0.2559; 15 of 309 port registers over
            fail pending/port_skew/func/SS: nothing fails under the pending row fde_lane:clocks:port_skew/func/SS: remove the row
      SIGNOFF FAIL fde_lane (not signed off): 27 passed; failed: clocks

  The new row's key lacked the clock name. With the key corrected to
  ``port_skew/func/SS/clk_core``, ``--only clocks`` gives ``OPEN clocks`` with the
  row's text, so the lane's only failing check is its one open item.
- fde_top (3,905 s at 6 jobs, with the pending list of the release commit)::

      FAIL  drc          3 of 5 items passed
            fail rule/M4.S.2: 72 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
            fail rule/M4.W.3: 3602 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
      FAIL  levels       0 of 1 items passed
            fail fde_lane: build/signoff/release_lane/report.json says FAIL [open: the lane's own run is SIGNOFF FAIL, on port skew alone (runs, record 22)]
      PASS  record       17 of 17 items passed
      SIGNOFF FAIL fde_top (not signed off): 27 passed; failed: drc, levels

  Under --release an open item fails. The two that fail are exactly the top's two
  pending rows, and every other check passes.

Lane trial with the stat registers on a chain (run 35)
------------------------------------------------------

The lane's one miss points at design review case C14: the stat registers, output
registers on the ungated clk_core, hang on the tree builder's ungated branch. Run 35
(commits 93dab24 and 1706c22) started from run 33's placement and gave every
ungated output register in the south half four more BUFx12f after the ungated port
chain, from whose end the ungated port registers sit about 46 ps ahead of the mean::

    port_clock_outputs: 4 BUFx12f_ASAP7_75t_SL on port_clock_ungated_net_9
    ungated output clock chain: 52 registers

The 52 are the 29 stat registers and 23 other ungated output registers, found
through the output buffer and the QN inverter. Global routing gave -75.1 ps on
``wt_data[36]`` and -45.3 ps on ``ce_data[13]`` (run 33: -32.0 ps). Detailed routing
went 13,883, 2,263, 1,584, 306, 219, 180, 176, 123, 116, 49, 13, 12, 12, 2, 2, 2 and
then 1 violation for 31 iterations, the later ones at about 4 minutes each, where
run 33 reached 0 in 22. The run was stopped in its 48th iteration, so its port skew
after routing was not measured. The two commits are reverted (c1fffa0), and the flow
on main is again the flow of the release databases, save the flat check's fix. Which
of the new cells the stuck violation sits at was not read, since the router wrote no
report before it was stopped.

Not done
--------

- No SIGNOFF PASS at either level: the lane's port skew at SS and, through it, the
  top's level check; the top's DRC stays on its 'tool:' row.
- Item 5 and flat timing fail (above); no new clock distribution attempt was made.
- The lane's full run was not repeated after the port skew row's key was corrected;
  only its clocks check was.
- The top ECO's 109 router violations were not read one by one, and a route in a
  fresh session after DRT-1231 was not tried.
