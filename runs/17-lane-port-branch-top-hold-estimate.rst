Lane port branch, and the top's hold against the estimate (runs 20 to 22)
========================================================================

This record follows record 16. It holds three runs:

- run 20, the lane from synthesis with its root clock gate fixed at the clk_core
  pin and the gated port registers on a branch of their own (commit ab3cb8e
  without the changes that run 22 adds; 8
  threads);
- run 21, the top from synthesis with a second hold-repair pass, a hold margin of
  20 ps, a last repair_design at global routing, CE stores on leaf buffers of their
  own and a scan output lead of 95 um (commit 32cb674), on run 15's lane and its
  final views (6 threads, detailed routing at 8);
- run 22, run 20 again from its clock-tree stage, with the chain's nets renamed,
  the ungated port registers two stages higher, and the lane's hold and setup
  margins widened (commit ab3cb8e).

Lane: where the band inputs' hold went (run 15)
-----------------------------------------------

Record 15 left the band inputs 30.8 ps short of hold at FF. Timed on run 15's global
route (the flow's estimate at FF) and on its extraction, the same path reads::

                          estimate   extracted
    reference register      191.5      143.7   ps of clock arrival at FF
    wt_data_q[22]_reg       200.6      183.4
    register after ref        9.1       39.7
    hold slack               -0.3      -30.8

The port registers' leaf hung on a tree buffer 45 um up the lane. Its net runs
2.3 kOhm of wire to the port leaves (Elmore 43 ps, from sign-off's SPEF), and the
estimate makes the rest of the tree, whose long wires it reads slow, later still.
So the repair at global routing saw the registers 9 ps after the reference and
padded little.

A flat run of the top (run 19) on run 15's lane showed the real launch 9.3 to 28
ps later than the lane's budget of -17 ps on every band pin (sym_ready and
ctl_restart of lanes 1 and 2 the least), so the budget was kept and the fix went
into the lane's clock.

Lane: root gate at the pin and a port branch (run 20)
-----------------------------------------------------

The root gate (ICGx3, SLVT) is now fixed one row above the port registers next to
the clk_core pin, before placement, and takes its master there. After the tree is
built, the 144 gated port registers of the south half take a chain of seven
BUFx12f (SLVT) on the gate's output and a BUFx8 leaf for every 16. The 29 ungated
ones hang six stages up the ungated branch's delay chain. A first try replaced the
gate's master at the clock-tree stage and freed it for that, and the tree builder
moved it back to mid-lane; the master now changes at placement and the gate stays
fixed.

At the clock-tree stage the band registers sat 35 ps ahead of the reference at FF
(estimate). On the routed lane, extracted, at FF::

    5.2    ^ clk_core (in)
    40.3   ^ u_control.u_root_gate.u_icg/GCLK
    76.6   ^ clkbuf_regs_1_clk_core/Y          (the gate's 113 um wire to mid-lane)
    158.6  ^ reference register/CLK
    117.0  ^ port_clock_chain_6/Y
    134.4  ^ wt_data_q[22]_reg/CLK             24 ps ahead of the reference
             hold slack +13.3 ps, no hold buffer on the path

Detailed routing ended clean. Sign-off (stopped after slack, electrical and
parasitics, to free the machine)::

    FAIL  electrical   13 of 14 items passed
          fail pending/slew/*: nothing fails under the pending row fde_lane:electrical:slew/*: remove the row
    FAIL  slack        35 of 41 items passed
          fail output_setup/func/SS: -0.011315 ns (at least 0), ce_data[25]_reg/QN to ce_data[25]; 1 of 126 endpoints miss
          fail pending/setup/func/SS: nothing fails under the pending row fde_lane:slack:setup/func/SS: remove the row
          fail pending/hold/shift/*: nothing fails under the pending row fde_lane:slack:hold/shift/*: remove the row
          fail hold/func/SS: -0.001198 ns (at least 0), rst_n to u_control.chip_rst_n_reg/D; 1 of 14668 endpoints miss
          fail hold/func/TT: -0.008004 ns (at least 0), rst_n to u_control.chip_rst_n_reg/D; 1 of 14668 endpoints miss
          fail hold/func/FF: -0.010721 ns (at least 0), rst_n to u_control.chip_rst_n_reg/D; 5 of 14668 endpoints miss

The 167 band inputs, internal setup, shift hold and slew all pass. What was left:

- ``chip_rst_n_reg`` and two other ungated port registers: the tree builder
  lengthened the ungated delay chain to 16 buffers, so six stages up left them 4.7
  ps ahead of the reference at FF.
- ``stat_block[1]`` and ``[5]`` (-4.5 and -3.1 ps at FF) and ``ce_data[25]`` (-11.3
  ps at SS): registers of the ungated tree, which extracts where the estimate puts
  it, against the gated tree, which extracts earlier. The gate's first wire read 49
  ps at FF on the estimate and 36 ps extracted.
- Sign-off's netlist readers stopped on the chain: each of its buffers and its
  output net had the same name (``port_clock_chain_0``), so rtl, structure,
  crossings, equiv, power and ir did not run, and the parasitics check failed on
  those six nets.

Lane: run 22
------------

Run 22 took run 20's placement into the clock-tree stage again with the chain's
nets renamed, the ungated port registers eight stages up, hold repaired to 20 ps in
two passes and setup to 30 ps (commit ab3cb8e). Global routing took 29 minutes (13.5
in run 20), and its estimate ended at -49.2 ps on three band inputs, whose port
nets read 15 to 17 fF there as in runs 15, 17 and 20 (run 20's -18.5 ps on the same
inputs passed at sign-off). The shift stage stopped on 2 overflowing edges in its
fresh global route; it now keeps them for detailed routing and went on (102 cells).
Every run on the machine was stopped while run 22 was in detailed routing (8,588 violations after the
first iteration), so run 22 has no result, and the lane of record stays run 15.

Top: the estimate and the repairs (run 19's global route)
---------------------------------------------------------

Run 19's controller inputs missed hold by 14.3 ps at FF. On run 19's global-route
database, timed as the flow times it::

                                estimate   extracted (sign-off)
    reference register at FF      336.6      310.8
    u_cfg_decoder.word[20]_reg    368.6      357.9
    register after reference       32.0       47.1
    hold slack                     +1.7      -14.3

The flow's hold repair at global routing had stopped after 6 buffers (RSZ-0064, its
worst on a scan input of the engine). Run again on that database, the repair found
76 endpoints and reached its 10 ps margin with 78 more buffers. Timed on the same
estimate after all repairs, 33 pins exceeded the slew limit, up to 408 ps on the
engine net that sign-off flagged (16 loads, 90 um from its BUFx6f driver), though
repair_design had left none: the timing repairs after it had moved and resized
cells.

Run 21 therefore repairs hold in two passes with a margin of 20 ps (10 ps more for
the estimate), and runs repair_design once more after the timing repairs. The CE
stores take leaf buffers of their own beside their clock pins (run 19's store 7
stood 45 um from its leaf after the split, 67.3 ps of slew at TT), and the scan
output pipeline registers lead by 95 um instead of 80 (scan_out[46], -6.6 ps at SS).

At global routing the first pass inserted 2,751 hold buffers and ended at +11.0 ps
(its margin not reached on ``u_lane6/sym_ready``), the second found nothing more
to do within reach, and the last repair_design mended one slew miss. The shift
stage took FF shift hold from -0.25 to +20.0 ps with 106 cells. Detailed routing
left one violation::

    violation type: Metal Spacing
        srcs: obstruction: ... net:_10088_
        bbox = (389.6640, 30.0000) - (389.6880, 30.0690) on Layer M5

a wire end at the upper edge of the keep-out's routing blockage.

Sign-off of run 21 (full run, on run 15's lane and its report)::

    FAIL  electrical   13 of 14 items passed
          fail pending/slew/*: nothing fails under the pending row fde_top:electrical:slew/*: remove the row
    FAIL  slack        42 of 45 items passed
          fail pending/hold/func/FF: nothing fails under the pending row fde_top:slack:hold/func/FF: remove the row
          fail pending/hold/func/TT: nothing fails under the pending row fde_top:slack:hold/func/TT: remove the row
          fail pending/output_setup/func/SS: nothing fails under the pending row fde_top:slack:output_setup/func/SS: remove the row
    FAIL  clocks       10 of 11 items passed
          fail pending/slew/*: nothing fails under the pending row fde_top:clocks:slew/*: remove the row
    FAIL  routing      4 of 5 items passed
          fail rules/Metal_Spacing/M5: 1 in build/signoff/fde_top/routing/violations.txt: _10088_ and obstruction: ... at 389.676 30.035 um
    OPEN  rtl          5 of 6 items passed
    OPEN  drc          3 of 5 items passed, 7437 s
    OPEN  levels       0 of 1 items passed
    figures: setup_slack_ns=0.001563 hold_slack_ns=0.002148 power_mw=724.35
    SIGNOFF FAIL fde_top (not signed off): 21 passed; failed: routing, slack, clocks, electrical, record; open: rtl, drc, levels

Setup, hold (both modes, SS, TT and FF), slew, and the clock checks all pass at the
top; the slack, electrical and clocks failures are only the rows this run made
stale, now removed. LVS, IR, power, gatesim and the benches pass. What is left at
the top: the one routing violation, the DRC 'tool:' row (open, its markers under
the pending row), the reciprocal's recoded registers (rtl) and the lane's own
verdict (levels). ``record`` fails because run 21's figures differ from those
recorded for release 1.0; it was not run with ``--record``.

Own checks on run 21: the clock table passes item 4 in every lane (capture skew
43.2 ps, top route 10.0 ps at SS) and fails item 5 (666.9 ps at SS against 590 ps;
463.7 ps at FF passes; skew across partitions 34.0 ps at SS). Flat timing, with run
15's lane inside, fails setup at SS in func (-37.0 ps, u_scan_pipe7.lane_in[2]_reg
to lane 7's fft_shift_q[1]_reg/SI), hold at FF in func (-6.2 ps) and in shift (-15.5
ps). The four-state, scan shift, SLVT, floorplan and drc-black-boxes checks were not
run on run 21.

=========================  =========  =========
top sign-off, at the top    run 19     run 21
=========================  =========  =========
setup (SS)                  met        +1.6 ps
output setup (SS)           -6.6 ps    met
hold (FF)                   -14.3 ps   +2.1 ps
hold (TT)                   -4.9 ps    met
slew                        342 ps     met
clock slew (TT)             67.3 ps    met
router violations           0          1
=========================  =========  =========

DRC at the lanes' SRAM pins, retried
------------------------------------

The 'tool:' row was tried again with signoff 1.6d (``--only drc`` on run 19, at 5
cores, stopped after 210 of its 430 windows to free the machine). The same M4.W.3
markers came back in the first windows that hold lanes' SRAM pins (20, 28, 12, 14
and 28 markers, as in run 16's windows at the same places), so the row stays. Run 21's full sign-off ran the DRC on all windows
(7,437 s); it ended open, every failing marker under that row.

Not done
--------

- Run 22 (the lane) did not finish, so no lane result of this record is signed
  off, the top was not built on the new lane, and the lane's flow at commit ab3cb8e
  has not run as a whole.
- Run 21's routing violation has no fix: the ECO stage reroutes only the nets it
  changes.
- CI (.ci/run on a clean clone of ab3cb8e with an empty HOME) failed once, on the
  top's mutant score in the early run (25 of 30 caught, 85% needed); its equivalence
  proofs timed out after 15 minutes on a machine that was running two flows and a
  sign-off beside it. The RTL, benches and sign-off settings it reads are those of
  the last CI pass (commit a7dd951, 26 of 30). It was not run again.
