Lane port skew met, and the ECO stage on both levels (runs 29 to 32)
=====================================================================

This record follows record 20. It holds three runs:

- run 29, run 26 again from run 25's placement with ten BUFx12f on the ungated
  port chain (commit 6cab3e6, the flow of 1134aaa on the RTL of 4b10d76);
- run 30, the ECO stage on run 27's routed top (commit a759406);
- run 31, the ECO stage on run 29's routed lane (commit b6ab388: repair_design
  first, no buffer removal);
- run 32, the ECO stage on run 27's top again, with repair_design first (commit
  06cb510).

Lane (run 29)
-------------

Run 29 routed clean in 11 iterations (37 minutes). The two more stages moved the
ungated port registers from 182 ps to 208 ps at SS, with the gated chain's at 215
to 220 ps, and the port skew check passes at every corner. The margins are thin,
though: at SS the window runs from 207.3 to 301.4 ps about the lane's mean of
254.3 ps, and the earliest port register (u_control.start_count[16]_reg) sits 0.9
ps inside it.

==============================  =======================  =======================
registers (SS)                  run 25                   run 29
==============================  =======================  =======================
gated chain (wt_*, ce_*)        212.5 to 216.3 ps        214.6 to 220.0 ps
u_control (ungated)             187.9 to 303.2 ps        208.2 to 302.2 ps
stat_* (ungated outputs)        302.8 to 306.0 ps        294.9 to 298.6 ps
lane mean                       252.6 ps                 254.3 ps
port registers outside window   77                       0
==============================  =======================  =======================

Sign-off gives 25 checks passed, with slack open under its pending rows and clocks
failing only on the port skew row, which run 29 made stale::

    OPEN  slack        34 of 39 items passed
          fail output_setup/func/SS: -0.011712 ns (at least 0), ce_data[25]_reg/QN to ce_data[25]; 1 of 126 endpoints miss
          fail setup/func/SS: -0.007562 ns (at least 0), u_weighting.u_control.next_block[0]_reg/QN to u_weighting.bank_address[11]_reg/D; 3 of 14705 endpoints miss
          fail hold/func/SS: -0.010023 ns (at least 0), ctl_fft_shift[0] to fft_shift_q[0]_reg/D; 20 of 14668 endpoints miss
          fail hold/func/TT: -0.009532 ns (at least 0), ctl_fft_shift[0] to fft_shift_q[0]_reg/D; 23 of 14668 endpoints miss
          fail hold/func/FF: -0.008337 ns (at least 0), ctl_fft_shift[0] to fft_shift_q[0]_reg/D; 27 of 14668 endpoints miss
    FAIL  clocks       13 of 14 items passed
          fail pending/port_skew/*: nothing fails under the pending row fde_lane:clocks:port_skew/*: remove the row
    SIGNOFF FAIL fde_lane (not signed off): 25 passed; failed: clocks; open: slack

Electrical, IR, DRC, LVS, rtl, equivalence, gate simulation, mutants and coverage
pass. The hold into the stat registers at FF, which run 25 missed by 11.5 ps, now
passes, since those registers came 6 ps earlier. The port skew row is removed and
the slack rows carry run 29's figures.

Lane ECO (run 31)
-----------------

The ECO stage on run 29's lane first crashed in its setup repair (commit 6cab3e6's
script)::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_weighting.u_control.next_block\[0\]_reg/QN
    Signal 11 received
     5# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     7# rsz::UnbufferMove::doMove(sta::Path const*, float)

An ECO on a routed block has no use for buffer removal, which rewires routed nets,
so the setup repair now skips it (commit 5c22adc on main). Run 31 then took 28
minutes: 3 threshold swaps and 2 hold buffers, legalization again moved 168 cells,
and the route of 334 nets went 1,440, 450, 480, 192, 62, 31, 21, 1, 1, then 0
violations. Sign-off on its database, for these checks only::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 3 pins over; worst hold6997/A 0.3346 ns (at most 0.32), place4683/A 0.3342 ns (at most 0.32)
    FAIL  slack        37 of 42 items passed
          fail output_setup/func/SS: -0.001393 ns (at least 0), stat_block[13]_reg/QN to stat_block[13]; 1 of 126 endpoints miss
          fail setup/func/SS: -0.004021 ns (at least 0), u_weighting.u_control.next_block[0]_reg/QN to u_weighting.bank_address[11]_reg/D; 2 of 14705 endpoints miss

Hold is met at every corner (the three hold rows went stale), ce_data[25] passes,
and port skew, equivalence, LVS and rtl pass. Setup misses by 4.0 and 1.4 ps, and
three pins end up to 14.6 ps over the slew limit, although the stage now runs
repair_design first. Those nets were not read.

Top ECO (run 30)
----------------

The ECO stage on run 27's routed top took 17 minutes. On the extracted database::

    before: slow {max -9.3 min 39.0} fast {max 186.5 min 1.5} count {max 5 min 0}
    [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 129 hold buffers.
    216 cell changes, 422 nets to reroute
    after: slow {max 4.1 min 40.2} fast {max 192.4 min 19.6} count {max 0 min 0}

Detailed routing of the 422 nets ended with no violation, the first ECO route of
the top that converged. Sign-off on the ECO database, run for these checks only::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 3 pins over; worst _29412_/B 0.3315 ns (at most 0.32), u_band2.status_out[5]_reg/SI 0.3277 ns (at most 0.32)
    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 62.799 ps (at most 60), u_engine.u_datapath.carry_im[45]_reg/CLK; 2 of 4623 pins over
    FAIL  routing      5 of 6 items passed
          fail pending/rules/Metal_Spacing/M5: nothing fails under the pending row fde_top:routing:rules/Metal_Spacing/M5: remove the row
    figures: setup_slack_ns=0.00281 hold_slack_ns=0.01879

Setup and hold are met in both modes at every corner. The stage repaired no slew,
so the same 3 pins stay over the limit, and the clock pins at TT are the clock
tree's. The ECO stage now runs repair_design first (commit 5c22adc).

Top ECO with repair_design (run 32)
-----------------------------------

Run 32 repeats run 30 with repair_design first. It buffered the one net over the
limit and repaired the rest as before::

    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 221 hold buffers.
    227 cell changes, 436 nets to reroute
    after: slow {max 4.1 min 40.2} fast {max 192.4 min 20.0} count {max 0 min 0}

Detailed routing went 289, ..., 89, 88, 5, 2, 2, 0 violations (the stage took 18
minutes). Sign-off on its database::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 62.799 ps (at most 60), u_engine.u_datapath.carry_im[45]_reg/CLK; 2 of 4623 pins over
    FAIL  routing      5 of 6 items passed
          fail pending/rules/Metal_Spacing/M5: nothing fails under the pending row fde_top:routing:rules/Metal_Spacing/M5: remove the row

So on run 25's lane the top meets every timing and electrical limit after the ECO,
and misses only the clock pin slew at TT on two pins of one engine leaf.
Of the other checks, placement, size, structure, design, grid, equivalence,
crossings, macros, rtl, gate simulation, constraints, exceptions and sdc pass on
run 32's database. Power, IR, LVS and the level check stopped at once, since the
configuration takes one stage for both levels and looked for the lane's GDS of the
ECO stage, which run 25 has not got::

    ERROR lvs          0 of 1 items passed
            error run: macro fde_lane: there is no file build/fde_lane/7_eco.gds

Not done
--------

- DRC did not run on run 32's database (72 minutes on run 27), nor the checks that
  read only the RTL (bench, coverage, mutants), so run 32 is not the top of record.
- The top has not been built on run 29's lane.
