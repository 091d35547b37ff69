Lane hold repair against the estimate (runs 24 and 25)
======================================================

Run 23 (record 18) stalled in detailed routing with one violation, after a first
global route that overflowed at the lane's south-east corner. Runs 24 and 25 take
the lane from synthesis again on fresh clones, at 8 threads, each with one change
to the repairs at global routing:

- run 24 (commit 2e1d7f9, not on main): no setup margin, hold still repaired to
  20 ps in two passes;
- run 25 (commit cefabbb, on main as 485834d with its comment reworded): no setup
  margin, hold repaired to 10 ps in one pass, as in run 20, with the ungated port
  registers eight levels up.

Synthesis, placement and the clock tree's build are the same in both.

Where the hold buffers go
-------------------------

Both runs' global-route estimates read the port nets at 16 to 20 fF, as in runs 15
to 23, and see the 144 port registers on the gated chain well ahead of the
registers they feed::

    wt_data[34] (in)               18.3 fF   976.5
    wt_data_q[34]_reg capture clock 215.1, lane mean 331.6     run 24, -75.6 ps

Most hold buffers therefore land on the paths out of the port registers, in the
corner behind the control and weight ports (x 64 to 74 um, y 0 to 9 um, 30 pins).
Counted on the global-route databases, with the cells that they end at:

===============================  ==============  ==============
                                 run 24          run 25
===============================  ==============  ==============
hold buffers, clock tree stage   334             226
hold buffers, global route       61 + 10         53
hold buffers in that corner      243             230
worst paths they pad             u_weighting.bank_data, ce_target, ce_addr
first global route               41 overflowing gcells, removed   no overflow
global-route estimate            -75.6 ps setup, +9.5 ps hold   -36.4 ps, -4.7 ps
===============================  ==============  ==============

Run 24's shift stage then stopped in its incremental route::

    M4   422548   36318   8.60%   2 / 0 / 3
    M5   361908   51146  14.13%   1 / 1 / 2
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: hold_shift.tcl, 99 GRT-0232

The fresh route before the repair already kept those five edges, and the
incremental one now keeps them too (commit fd57af1). Run 24 went on from its global
route, passed the shift stage with 93 cells, and was stopped in detailed routing to
free the machine for the top (run 27), so it has no routed result.

Run 25
------

Run 25 routed clean in 13 iterations (13,308, 2,026, 1,592, 313, 182, 117, 68,
24, 24, 10, 9, 3, 3, then 0 violations, 43 minutes). Stage times: synthesis 45 s,
floorplan, grid and scan 51 s, placement 204 s, clock tree 65 s, global route
345 s, shift-mode hold 70 s (43 cells, -64.5 to +6.9 ps at FF), detailed route
2,562 s, final 48 s.

Sign-off (signoff 1.6d, 5 jobs, 1,375 s)::

    FAIL  electrical   13 of 14 items passed
          fail pending/slew/*: nothing fails under the pending row fde_lane:electrical:slew/*: remove the row
    FAIL  slack        34 of 40 items passed
          fail output_setup/func/SS: -0.030521 ns (at least 0), ce_data[25]_reg/QN to ce_data[25]; 2 of 126 endpoints miss
          fail pending/hold/shift/*: nothing fails under the pending row fde_lane:slack:hold/shift/*: remove the row
          fail setup/func/SS: -0.003231 ns (at least 0), u_weighting.u_control.next_block[0]_reg/QN to u_weighting.bank_address[10]_reg/D; 1 of 14705 endpoints miss
          fail hold/func/SS: -0.008533 ns (at least 0), ctl_fft_shift[0] to fft_shift_q[0]_reg/D; 16 of 14668 endpoints miss
          fail hold/func/TT: -0.008212 ns (at least 0), ctl_fft_shift[0] to fft_shift_q[0]_reg/D; 19 of 14668 endpoints miss
          fail hold/func/FF: -0.011451 ns (at least 0), u_weighting.u_ce.ce_done_reg/QN to stat_events[4]_reg/D; 32 of 14668 endpoints miss
    FAIL  clocks       10 of 13 items passed
          fail port_skew/func/SS/clk_core: 0.064666 ns (at most 0.04705), u_control.start_count[16]_reg/CLK at 0.1879, mean 0.2526; 77 of 307 port registers over
          fail port_skew/func/TT/clk_core: 0.0529 ns (at most 0.04705), ...; 29 of 307 port registers over
          fail port_skew/func/FF/clk_core: 0.047162 ns (at most 0.04705), ...; 2 of 307 port registers over
    SIGNOFF FAIL fde_lane (not signed off): 24 passed; failed: slack, clocks, electrical

Lvs, drc, ir, rtl, equiv, gatesim, mutants and coverage pass. The rtl check, which
had failed in the lane's --release run of record 15, passes in this full run.

=================================  ============  ============
                                   run 15        run 25
=================================  ============  ============
setup, internal (SS)               -13.9 ps      -3.2 ps
output setup (SS)                  pass          -30.5 ps (ce_data[25])
hold, band inputs (FF)             -30.8 ps      pass
hold, worst (FF)                   -30.8 ps      -11.5 ps
shift-mode hold (FF)               -3.3 ps       pass
slew over 320 ps                   6 pins        none
port skew (SS)                     pass          64.7 ps, 77 registers
power                              82.5 mW       82.6 mW
=================================  ============  ============

The clock arrivals at SS from sign-off's timing of run 25 show where the port skew
comes from. The window is the lane's mean (252.6 ps) plus or minus 47.05 ps:

==============================  =========  ==========  ==========
registers                       count      mean (ps)   range (ps)
==============================  =========  ==========  ==========
gated chain (wt_*, ce_* ports)  91         214.3       212.5 to 216.3
the rest of the lane            6,448      252.8       241.2 to 322.0
u_control (ungated)             122        273.6       187.9 to 303.2
stat_* (ungated outputs)        29         304.7       302.8 to 306.0
==============================  =========  ==========  ==========

The ungated branch ends about 50 ps after the gated tree, since the tree builder
balanced it against the estimate, which puts the gated tree later than extraction.
Eight levels up its delay chain, the ungated port registers (start_count,
sample_count, hold_count and others) come 65 ps ahead of the mean, and the stat
registers at its leaves 52 ps behind it. Both groups leave the window, as do the
hold misses on paths from the gated tree into the stat registers at FF.

The output ce_data[25] runs from a register that also feeds four internal loads,
through two BUFx2 and 28.5 fF of wire, and its output hold at FF keeps only 24 ps,
so the output registers cannot be clocked earlier. That one is for sizing in the
ECO stage (run 28).

Not done
--------

- Run 24 has no routed result.
- The stat registers' lateness has no fix yet. The ungated port registers take a
  chain of their own in run 26.
