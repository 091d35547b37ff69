SAMPLE_COUNT qualification and a new make signoff (runs 60 and 61)
==================================================================

Gate-level simulation of the ``config`` run failed from random starts in run 59,
where ``SAMPLE_COUNT`` read a random count before any fclk had run. This record
qualifies the readback on the running flag in the RTL (design review case S10),
shortens the lane's port clock chains by one stage, and lays both out in a new
``make signoff`` (runs 60 and 61).

Commits since record 27:

- db30fe7: ``lane_control`` takes a count into ``SAMPLE_COUNT`` only after it has
  seen the synchronized running flag low since the chip reset (``count_armed``).
  Both port clock chains of the lane are one stage shorter (6 and 9 BUFx12f_SL).
- 40e2afa: the plan's "Capture and crossing" section and design review case S10.
- 8295383 and a23f670: the bench notes argue the lane's two new surviving mutants.

The readback's qualification
----------------------------

In silicon the count-running flag's asynchronous clear acts on the level of the
fclk chip-reset synchronizer's last stage. A two-state simulation that starts that
stage at 0 with fclk stopped sees no falling edge there, so the clear does not act
and the flag keeps its start value. ``SAMPLE_COUNT`` then followed the flag and the
random Gray count. The readback now loads only after it has seen the flag low since
the chip reset. The RTL under Verilator, ``config`` from random starts
(``+verilator+rand+reset+2``, seeds 1 to 8), on the RTL of record 27::

    old seed 1: BENCH FAIL: 1 errors
    old seed 2: BENCH PASS
    old seed 3: BENCH FAIL: 2 errors
    old seed 4: BENCH FAIL: 3 errors
    old seed 5: BENCH FAIL: 1 errors
    old seed 6: BENCH FAIL: 1 errors
    old seed 7: BENCH PASS
    old seed 8: BENCH FAIL: 1 errors

With db30fe7 all eight pass, and so do the twelve bench runs from the default start,
from random starts 1 to 3 and from all ones (60 runs). The four-state check passes
both its runs. The restart acknowledge and the start toggle echo keep the same
exposure in such a simulation, for a write before a lane's fclk has ever run. The
``config`` run makes both writes before any fclk has run, but it delivers no
symbols, so a block placed from a stale value would not show there; the plan says so.

The lane's mutant check on the RTL (``signoff run --only mutants``) caught 29 of 30
mutants and 18 of 20 control mutants. The two control survivors are both in
``count_armed``: its reset value held at 1, which is the design of record 27 and
differs from db30fe7 only from a two-state start with the flag at 1 and the
synchronizer at 0, and the flag inverted, which loads the readback in every second
cycle. The capture unit bench on the second mutant measured the readback at most
3.50 cycles old, against 2.50 cycles for the design and the 8 cycles that the
register table allows. ``tb/README.rst`` gives both arguments.

CI (``.ci/run`` with an empty HOME on a clean clone of a23f670, 7 cores) passed.

make signoff (runs 60 and 61)
-----------------------------

``make signoff`` started on a clean clone of db30fe7 at 03:29:50 UTC. The lane
(run 60) reached its routed database in 75 minutes of stage time: synthesis 47 s, floorplan to
scan 57 s, placement 175 s, clock tree 58 s, global route 251 s, shift-mode hold
226 s, detailed route 3,614 s to 0 violations, final 49 s. The routed lane has
10,155 um2 of cells (58%) and misses setup by 127.6 ps at SS in its own report.

The global route stage's setup repair met +1.1 ps, but the stage's report after its
hold repair read -62.7 ps, on port paths whose first cells drive long wires::

    ce_data[31]_reg/QN (SDFHx1) 160.8 ps, _46249_/Y (INVx1) 105.1 ps, output5239/Y (BUFx2) 119.6 ps  -62.7 slack (VIOLATED)
    wt_data[23] (in) 69.1 ps, input5156/Y (BUFx2) 99.2 ps, 33.1 ps to wt_data_q[23]_reg/D            -30.7 slack (VIOLATED)

Run 58 had -3.0 ps at the same point, and its global routes gave no GRT-0115, where
run 60's gave it once in the global route stage and twice in the shift-mode stage. The
shift-mode stage's hold repair stopped at -3.3 ps (RSZ-0064), and the stage read
-26.7 ps after its incremental route, on ``u_fft.u_after8.total_pos[0]_reg`` to
``out_re[6]_reg/SI``, scan chain neighbours whose clocks lay 76 ps apart at FF.

The shorter port clock chains did not bring the port registers into the window.
The ECO's clock pass found::

    port clock: delayed  port_clock_buffer_0: 16 port registers up to 51.2 ps ahead of the mean at SS, 18.8 ps later at SS and 11.3 at FF behind one more BUFx12f_ASAP7_75t_SL
    port clock: delayed  port_clock_buffer_9: 16 port registers up to 62.1 ps ahead of the mean at SS, 14.6 ps later at SS and 9.2 at FF behind one more BUFx12f_ASAP7_75t_SL

It delayed 11 of the 11 port leaves (51.2 to 62.1 ps ahead; 8 leaves at 48.7 to
55.7 ps in run 58) and moved 11 late leaves one level up (up to 50.1 ps after the
mean). The chains are one stage shorter and the leaves stand further ahead, so the
offset rests on the tree that the builder makes around the chains, not on their
length alone. The pass then went on::

    before: slow {max -134.7 min 6.0} fast {max 121.6 min -30.0} count {max 70 min 45}
    clock pass: 11 cell changes, 17 nets to reroute
    after the clock pass: slow {max -126.8 min -32.3} fast {max 112.8 min -40.0} count {max 69 min 153}
    [INFO RSZ-0032] Inserted 645 hold buffers.
    704 cell changes, 693 in the repair pass, 1026 nets to reroute

Its clock pass route went from 309 to 2 violations over its iterations. The setup
repair reached +8.6 ps (56 resizes, 4 clones) and the hold repair +10.0 ps in the
stage's own timing. The repair route of 1,026 nets stood at 15,248 violations after
its first iteration, where run 58's of 636 nets had stood at 7,212 and was still at
6,624 after 70 minutes, so it could not finish in time for the top. It was stopped
at 05:38 in its second iteration.

The top and both sign-offs then ran as ``make signoff FINAL_STAGE=6_final`` on a
clean clone of a23f670, started at 04:53:07 UTC, with run 60's lane databases
copied in and their times set to one instant, so that make kept them. The commits
between db30fe7 and a23f670 change documents and bench notes only, so the figures
are those of db30fe7's layout inputs. The top (run 61) took synthesis 17 s,
floorplan to scan 96 s, placement 161 s, clock tree 75 s, global route 662 s,
shift-mode hold 78 s and detailed route 1,262 s to 0 violations. Its hold repair at
global route left::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2449 hold buffers.
        final |       0 |    2449 |            0 |    +0.1% | -24.123 | -50.939 | u_lane2/sym_ready

The lane's sign-off (1,095 s) gave SIGNOFF FAIL with 24 passed. The bench, all 24
gate-level runs (``config`` included, from three random starts and all ones),
equivalence, crossings, DRC, LVS and IR pass::

    output_setup/func/SS: -0.10456 ns (at least 0), ce_data[31]_reg/QN to ce_data[31]; 9 of 126 endpoints miss
    setup/func/SS: -0.13484 ns (at least 0), scan_in[5] to u_weighting.bank_data[45]_reg/SI; 61 of 14701 endpoints miss
    hold/func/FF: -0.030035 ns (at least 0), u_fft.u_after8.scaled_pos[0]_reg/QN to u_fft.u_after8.out_re[5]_reg/SI; 45 of 14664 endpoints miss
    hold/shift/FF: -0.030035 ns (at least 0), the same pair; 20 of 7565 endpoints miss
    port_skew/func/SS/clk_core: 0.062149 ns (at most 0.04705), u_control.start_count[18]_reg/CLK at 0.1964, mean 0.2586; 195 of 308 port registers over
    slew/func/TT: 66.132 ps (at most 60), u_weighting.bank_write[0]_reg/CLK; 8 of 7155 pins over
    electrical slew/func/SS: 15 pins over; worst place4909/A 0.4509 ns (at most 0.32), hold7091/A 0.4496 ns

The 450.9 ps net is that of ``kp_q[1]_reg/QN``, an SDFHx1 port register that drives
a long wire. Hold at TT misses by 14.9 ps in both modes and port skew by 51.6 ps at
TT and 50.5 ps at FF.

The top's sign-off (1,951 s) gave SIGNOFF FAIL with 22 passed. Setup passes at
+1.0 ps, and so do shift-mode hold and the slew of every signal pin, which the rows
of run 59 had listed. Gate-level simulation passes every run from every start; the
two ``config`` rows of ``signoff/pending`` failed as stale ("nothing fails under the
pending row") and are removed. What fails::

    hold/func/FF: -0.008622 ns (at least 0), sym0_ready to u_lane0/sym_ready; 8 of 10997 endpoints miss
    slew/func/TT: 67.433 ps (at most 60), u_cfg_decoder.access_data[25]_reg/CLK; 1 of 4623 pins over
    drc rule/M4.W.3: 3498 ... rule/M4.S.2: 64, at the lanes' SRAM pins ('tool:' row)
    levels fde_lane: build/signoff/fde_lane/report.json says FAIL

Own checks (run 61 on run 60's lane, 2,115 s beside the top's sign-off): four-state
reset (both runs) and its bad cases, scan shift of all 52 chains and its bad case,
floorplan, scan and Vt targets and ``make drc-black-boxes`` pass. The clock table
meets item 4 (214.5 ps, 40.2 ps and 10.2 ps at SS) and R10 (0.8 ps at SS, 43.7 ps at
FF) and fails item 5::

    FAIL clock_table slow core_insertion: worst 675.0 ps in u_lane0, limit 590 ps
    FAIL clock_table slow core_skew: worst 163.3 ps between u_lane1/u_control.start_count[18]_reg/CLK (rise) at 511.7 ps and u_lane0/scan_lockup_0/CLK (fall) at 675.0 ps, limit 100 ps
    FAIL clock_table fast core_skew: worst 133.3 ps between u_cfg_decoder.access_data[25]_reg/CLK (rise) at 330.7 ps and u_lane0/u_weighting.bank_data[31]_reg/CLK (rise) at 464.0 ps, limit 100 ps

Flat timing fails setup at SS by 83.1 ps and hold at FF by 30.0 ps in functional
mode, on the lane's own misses; shift mode passes.

After the own checks, ``make signoff`` went on to the hand-off views. The top's
slow timing model was still being written at 07:52, about 80 minutes into that
step, and this record was landed without waiting for the end of ``make signoff``,
so the hand-off views and their read-back of runs 60 and 61 are not reported here.

The pending list was rewritten for runs 60 and 61 (22 rows). With it, ``signoff run
--only slack,clocks,electrical`` on the lane reads OPEN on all three, and ``--only
gatesim,slack,clocks,electrical,drc,levels`` on the top reads OPEN on drc, slack,
clocks and levels, with gatesim and electrical passing.

An ECO probe without the clock pass
-----------------------------------

To learn whether the lane's ECO route converges when the stage does not move clock
leaves, the ECO stage was run by hand on run 60's routed lane with a settings file
outside the repository that sources the lane's settings and unsets
``eco_port_clock``. It is not a run of the flow and gave no database::

    before: slow {max -134.7 min 6.0} fast {max 121.6 min -30.0} count {max 70 min 45}
    [INFO RSZ-0032] Inserted 193 hold buffers.
    244 cell changes, 244 in the repair pass, 370 nets to reroute

Its setup repair reached +8.4 ps (59 resizes, 1 clone). Its route stood at 3,563,
1,544 and 1,346 violations after its first three iterations and at 467 after the
tenth, when a memory guard stopped it at 06:14, beside the top's sign-off. Run
again from the start at 06:35 (the same figures up to the tenth iteration, at 8
threads), it came to 125 violations at its 30th iteration, the stage's limit, about
75 minutes after the repair. Without the clock pass the repair needed 193 hold
buffers instead of 645, and the route started from a quarter of the violations,
but it did not converge within the stage's 30 iterations either.

.. list-table::
   :header-rows: 1

   * - figure
     - runs 58 and 59 (9648fcc, as routed)
     - runs 60 and 61 (db30fe7, as routed)
   * - lane setup at SS (ps)
     - -110.3
     - -134.8
   * - lane hold at FF (ps)
     - -8.5
     - -30.0
   * - lane port skew at SS (ps)
     - 55.7
     - 62.1
   * - top setup at SS (ps)
     - +5.3
     - +1.0
   * - top hold at FF (ps)
     - -15.5
     - -8.6
   * - top gate-level config from random starts
     - fails (starts 2 and 3)
     - passes
   * - item 5 insertion at SS (ps)
     - 739.6
     - 675.0
   * - item 5 skew at SS / FF (ps)
     - 170.1 / 131.2
     - 163.3 / 133.3
   * - flat setup at SS / hold at FF (ps)
     - -17.1 / -16.8
     - -83.1 / -30.0
   * - lane / top power (mW, estimates)
     - 82.64 / 725.43
     - 82.75 / 726.24

What follows from this record: the port clock chains need an offset set from a
measurement of the built tree, not a fixed length, and the lane's flow needs its
timing met before detailed routing, since the ECO stage's route does not converge
within hours once it reroutes a few hundred nets.
