Lane second full pass
=====================

The lane was built again from synthesis with the SRAM stacks parted by 0.192 um,
hold repaired at the slow and the fast corner together from global routing on, and
the sign-off configuration and shift SDC of run 8's findings (``make final-lane``,
8 threads, and ``signoff run signoff/fde_lane.toml -j 6 --record``).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - notes
   * - placement
     - 0 (worst +14.1)
     - n/a
     - 9,915 um2 (57%)
   * - clock tree
     - 0 (worst +4.3)
     - +10.2 (SS)
     - 570 hold buffers, clk_core 235 to 342 ps
   * - global route
     - -66.7
     - +9.0 (SS and FF)
     - 528 more hold buffers, for FF, no overflow
   * - detailed route
     - n/a
     - n/a
     - 3,468 s, no violation left (10,711, 1,056, 686, 12, 1, 0)
   * - final (SPEF, SS only)
     - -72.8
     - +15.3 (SS)
     - 10,140 um2 (58%)

Routing, crossings, structure and the shift mode now pass. Sign-off still finds
these misses::

    fail setup/func/SS: -0.071285 ns (at least 0), wt_data[13] to wt_data_q[13]_reg/D; 27 of 14705 endpoints miss
    fail hold/func/FF: -0.009271 ns (at least 0), ctl_restart to u_control.restart_q_reg/D; 23 of 14668 endpoints miss

Both are port paths. The inputs are budgeted from -40 ps to 565 ps after the mean
clock arrival, so at FF a path must take about 60 ps, with the 10 ps hold margin
70 ps, and at SS at most about 318 ps. The repair reached the FF bound with chains of
BUFx2 hold buffers (seven on ``wt_data[13]``, 260 ps at SS), which is more than the
SS bound leaves beside the pin buffer. The next pass needs delay cells that scale
less between corners, or port flops on a clock branch that meets the budgets with
less padding. The slow-corner hold misses of run 8 are gone.

The static drop is unchanged at 1.85% (VDD) and 1.99% (VSS) against 1.0%, at the
32x46 FFT SRAM of the west column, which one M5 strap pair of each net crosses.

The rtl check failed in this run (556 registers said to differ, all in the FFT's
twiddle and delay registers, while equivalence with the synthesized netlist
passed). Run alone on the same database (``--only rtl``), and on the database of run
8, it passed both times, with 436 points resting on random cycles as before. The
failure came while the top's router and sign-off shared the machine, and it is
noted here as a weakness of the check rather than listed.

The verdict was SIGNOFF FAIL, with 24 checks passed and rtl, ir and slack failed.

The figures at TT and FF, and every path through an SRAM, rest on the SRAMs'
typical-only views and are estimates.
