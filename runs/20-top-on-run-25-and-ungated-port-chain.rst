Top on run 25's lane, and the ungated port chain (runs 26 to 29)
================================================================

This record follows record 19. It holds four runs:

- run 26, run 25's lane again from its placement, with the south-half ungated port
  registers on a buffer chain of their own (commit 04d4fd7);
- run 27, the top from synthesis on run 25's final lane and its views, with the
  reciprocal's registers mapped ahead of generic synthesis and the rows cut short
  of the keep-out (commit a759406, 4 threads, detailed routing at 8);
- run 28, the ECO stage on run 25's routed lane (commit cefabbb), stopped;
- run 29, run 26 with two more stages on the ungated chain (commit 6cab3e6).

Runs 26 to 29 were built from the RTL of 4b10d76. The output FIFO's drop rule
changed afterwards (commit f65d0d5), so none of these databases holds it.

Top (run 27)
------------

Stage times: synthesis 17 s, floorplan, ports, grid and scan 95 s, placement 154 s,
clock tree 59 s, global route 1,296 s, shift-mode hold 55 s (145 cells), detailed
route 2,046 s (7,147, 807, 545, 14, 2, 2, then 0 violations), final 35 s. The whole
build took 63 minutes. Hold repair inserted 665 buffers at the clock-tree stage and
887 at global routing.

Synthesis gave 19,682 cells, 4,551 flops, and every one of the reciprocal's 333
register bits under its RTL name. The netlist is byte-identical to the one that
commit a8c2ced's script writes.

Sign-off (signoff 1.6d, 6 jobs)::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 3 pins over; worst _29412_/B 0.3315 ns (at most 0.32), u_band2.status_out[5]_reg/SI 0.3277 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed
          fail setup/func/SS: -0.003623 ns (at least 0), u_scan_pipe7.lane_in[2]_reg/QN to u_lane7/scan_in[2]; 2 of 11013 endpoints miss
          fail output_setup/func/SS: -0.011519 ns (at least 0), u_scan_pipe7.port_out[5]_reg/QN to scan_out[47]; 3 of 263 endpoints miss
    FAIL  rtl          6 of 7 items passed
          fail pending/registers: nothing fails under the pending row fde_top:rtl:registers: remove the row
    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 62.806 ps (at most 60), u_engine.u_datapath.carry_im[45]_reg/CLK; 2 of 4623 pins over
    FAIL  routing      5 of 6 items passed
          fail pending/rules/Metal_Spacing/M5: nothing fails under the pending row fde_top:routing:rules/Metal_Spacing/M5: remove the row

DRC took 72 minutes and stays open under its 'tool:' row (64 M4.S.2 and 3,498
M4.W.3 markers), and the level check follows the lane's verdict::

    SIGNOFF FAIL fde_top (not signed off): 21 passed; failed: rtl, routing, slack, clocks, electrical; open: drc, levels

``make drc-black-boxes`` stopped at first on the drc check's status, which signoff
1.6d now gives as "open" where a pending row lists every failing rule. With that
status taken like "fail" (commit 7efef6d), it passes: all 3,562
markers lie on the lanes' SRAM pins, and its bad case still fails.

Hold passes in both modes at every corner. The rtl check passes with the reciprocal
kept, and the top routes without a violation now that the rows stop 0.54 um short
of the keep-out, so both rows are removed.

=====================================  ================  ================
                                       run 21            run 27
=====================================  ================  ================
lane                                   run 15            run 25
setup (SS)                             +1.6 ps           -3.6 ps (lane 7 scan input)
output setup (SS)                      pass              -11.5 ps (scan_out[47])
hold (all corners)                     +2.1 ps           pass
slew over 320 ps (SS)                  none              3 pins, up to 331.5 ps
clock pin slew (TT)                    pass              62.8 ps on 2 pins
router violations                      1 (M5, keep-out)  0
rtl                                    21 registers      pass
=====================================  ================  ================

Lane with an ungated port chain (run 26)
----------------------------------------

Run 26 took run 25's placement into the clock-tree stage with the 29 south-half
ungated port registers on eight BUFx12f of their own from the gate's input. It
routed clean in 7 iterations (39 minutes). At sign-off the port skew misses fell
from 77 to 33 registers at SS, and the stat registers, which no longer share their
branch with the port registers, came inside the window. The chain itself was too
fast::

    fail port_skew/func/SS/clk_core: 0.070391 ns (at most 0.04705), u_control.start_count[16]_reg/CLK at 0.1822, mean 0.2526; 33 of 307 port registers over
    fail port_skew/func/FF/clk_core: 0.049819 ns (at most 0.04705), u_control.start_count[16]_reg/CLK at 0.1211, mean 0.1709; 29 of 307 port registers over

It starts at the gate's input, and the gate is slower than a buffer, so its
registers came at 182 ps at SS, 32 ps before the gated chain's and 23 ps before the
window. Slack came out a little worse than run 25 on the same misses (output setup
ce_data[25] -38.4 ps, internal setup -17.1 ps on 5 endpoints, hold -11.5, -10.8 and
-9.1 ps at SS, TT and FF on the control inputs). Run 29 takes the chain to ten
stages.

ECO on run 25 (run 28)
----------------------

The ECO stage read run 25's routed lane and its SPEF. Its repairs were small::

    before: slow {max -30.9 min -8.1} fast {max 160.7 min -11.5} count {max 3 min 32}
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.

with the repair's own worst slack at +5.8 ps (setup) and +10.0 ps (hold) after
them. Legalization then moved 173 cells by up to 11.6 um, so 344 nets were
rerouted. The first route stopped on DRT-1231 (no access point on
u_fft.u_after6.cosine[11]_reg/SI), the second began at 2,823 violations and was at
1,267 after its third iteration, at 20 GB of memory, when it was stopped to keep the
machine's memory for the top's detailed routing and run 26. Why legalization moved
173 cells for 5 changes was not found; it is the first thing to read before the
next ECO.

Own checks on run 27
--------------------

Four-state reset, scan shift through all 6 lane chains and all 52 top chains, the
floorplan checks, the SLVT checks (0.7% in the lane, 0.0% at the top) and their bad
cases pass. Two fail:

- The clock table: item 4 holds for all eight lanes at SS and FF (fclk insertion at
  most 220.3 ps, capture skew 37.3 ps, top route share 9.3 ps at SS), but the
  clk_core insertion reaches 696.6 ps at SS in u_lane0 against 590 ps (657 to 697 ps
  in every partition; 475.5 ps at FF passes). Run 21 on run 15's lane had 666.9 ps.
- Flat timing: setup -70.3 ps at SS in functional mode on scan paths into lane 7
  (u_scan_pipe7.lane_in[3]_reg to u_lane7/fft_shift_q[3]_reg/SI) and lane 6, hold
  -15.2 ps at FF in functional mode on the lanes' stat registers (the lane's own
  miss), and hold -29.4 ps at FF in shift mode on the top's scan outputs
  (u_scan_pipe0.port_out[1]_reg to scan_out[1]), which the top's own sign-off passes.
  Why the flat check and the top's sign-off disagree on those outputs was not read.

Not done
--------

- The top's ECO was not run; its misses (two scan paths of lane 7, three slews,
  two clock pins at TT) are the kind that the ECO stage is for.
