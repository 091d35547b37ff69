Lane first full pass
====================

The lane of run 6 was taken through the clock tree, global and detailed routing,
fill, extraction and the GDS (``make final-lane``, 8 threads, commit ec84b68 with
the fill step changed to take fillers in every threshold flavour), and ``signoff
run signoff/fde_lane.toml -j 4`` judged it in both modes.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - notes
   * - clock tree
     - 0 (worst +1.3)
     - +10.7
     - clk_core 235 to 342 ps, fclk 109 to 144 ps, 567 hold buffers
   * - global route
     - -1.6
     - +11.1
     - no overflow, M2 32%, M3 40%
   * - detailed route
     - n/a
     - n/a
     - 3,135 s, one violation left after 64 iterations
   * - final (SPEF, SS only)
     - 0 (worst +1.5)
     - -19.4
     - port holds, see below

Sign-off gave ``SIGNOFF FAIL fde_lane`` with 21 checks passed (among them
equivalence, LVS, DRC, gate simulation, clocks, coverage, mutants, power at 82.2
mW) and these misses:

::

    fail hold/func/SS: -0.017969 ns, ctl_start_count[11] to u_control.start_count[11]_reg/D; 23 of 14668 endpoints miss
    fail hold/func/FF: -0.05227 ns, scan_in[1] to u_control.u_seen_sync.stage2_reg/SI; 399 of 14668 endpoints miss
    fail hold/shift/SS: -0.29031 ns, adc_data[2] to u_capture.rise_data[2]_reg/D
    fail removal/shift/SS: -0.19037 ns, u_control.capture_chip_rst_n_reg/QN to u_capture.u_chip_reset.stage1_reg/RESETN
    fail rules/Metal_Spacing/M4: inst:u_weighting.u_bank0.u_macro and u_weighting.u_bank1.rd_data[0] at 60.944 118.152 um
    fail drop/VDD: 1.8457 % (at most 1), 12.9 mV at u_fft.u_stage3_delay.g_words32.u_ram.u_macro (5.2, 72.336)
    fail unlisted/func: 337 crossings with no [[crossing]] entry
    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
    fail driver/shift: fclk: driven by BUFx2_ASAP7_75t_R, and the specification has BUFx4_ASAP7_75t_R

Causes and fixes, in the order they were taken up:

- The two weight banks were abutted at the core's mid-height. The lowest signal
  pins of ``fakeram_256x64`` lie 0.048 um above its lower edge, and M4 needs 0.072 um
  from the wide obstruction of the bank below, so no route to ``rd_out[0]`` of bank
  1 is legal. Stacked macros now stand 0.192 um apart (run 10).
- The flow repaired hold with the slow views only, so 399 endpoints miss at FF. From
  global routing on, the flow loads both corners and repairs at both (run 10). The
  slow-corner misses are input ports whose flops sit 80 ps after the mean clock
  arrival that the budgets count from (``u_control``, 310 ps against 228). They are
  left for the next pass with the tree's spread of 107 ps.
- In shift mode the capture flops take their scan input, so the ADC bus and the
  reset synchronizers' resets are not timed there. Both get a false path with its
  reason in the shift SDC, and fclk gets its BUFx4 driver in that mode too.
- The crossings and the lockup latch and the constant ``stat_sample_count[0]`` (the
  counter counts sample pairs) are now listed in the sign-off configuration, each
  with its reason.
- The IR drop peaks in the narrow FFT and IFFT SRAMs of the west column, which only
  one M5 strap pair of each net crosses at the 5.376 um pitch. This needs a finer
  strap pitch over the macro columns and is left for the next pass.

The hold figures at TT and FF, and every figure above, rest on the SRAMs'
typical-only views and are estimates where a path touches an SRAM.
