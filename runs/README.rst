Runs
====

One row per run that reached a stage worth recording. Timing is at SS (0.63 V,
100 C) with the SDC's 5% derates and uncertainty. Before clock tree synthesis the
clocks are ideal and hold is not repaired, so the hold column is the worst hold
slack as found. Overflow is from the global route that the placement stage runs as
a congestion estimate. Areas are standard cells (macros excluded) after repair.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - 7d2ee5a
     - lane
     - synthesis (W = 9, 10, 11)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46,657 / 49,487 / 55,224 cells
     - First synthesis and the choice of W
   * - 2
     - 4e0e7f5
     - lane
     - placement, 64 x 188 um
     - -234
     - -7,925
     - -15
     - 0
     - not run
     - 9,701 (89% placed)
     - Lane placement on the planned outline
   * - 3
     - ad8d66c
     - top
     - placement, 720.4 x 288.2 um
     - -1,599 (scan ports); -155 (top-internal)
     - -32,023
     - -186
     - 0
     - not run
     - 3,457 in the band (12.9%)
     - Top placement and the lanes' clock arrival
   * - 4
     - ba19d8d
     - lane
     - placement, 78.30 x 236.25 um
     - 0 (worst +14.6)
     - 0
     - -19
     - 0
     - not run
     - 9,911 (53% at the start, 58% placed)
     - Lane placement on the final outline
   * - 5
     - ba19d8d
     - top
     - placement, 720.4 x 288.2 um
     - -553 (scan ports); +85.5 (top-internal)
     - -13,656
     - -172
     - 0
     - not run
     - band 12.9%
     - Top placement with the pipelined engine
   * - 6
     - ec84b68
     - lane
     - placement, 79.812 x 236.25 um
     - 0 (worst +12.0)
     - 0
     - -19
     - 0
     - not run
     - 9,919 (52% at the start, 57% placed)
     - Lane placement on the frozen outline
   * - 7
     - ec84b68
     - top
     - placement, 732.3 x 288.3 um
     - 0 (worst +26.7, every class)
     - 0
     - +13.8
     - 0
     - not run
     - band 12.6%
     - Top placement with the scan pipeline
   * - 8
     - ec84b68, fill from 85f52e3
     - lane
     - routed, final, sign-off
     - 0 (worst +1.5)
     - 0
     - -19.4 (SS); sign-off -52 (FF)
     - 0
     - 1 (M4 spacing at the weight banks)
     - 10,038 (57%)
     - Lane first full pass
   * - 9
     - ec84b68
     - top
     - clock tree, global and detailed route (stopped)
     - -0.9 (global route)
     - n/a
     - +10.1
     - 0
     - 246 at iteration 9
     - 160,136 with the lanes
     - Top first clock tree and route
   * - 10
     - ecfdae8
     - lane
     - routed, final, sign-off
     - -72.8 (final); sign-off -71.3
     - -515
     - +15.3 (SS); sign-off -9.3 (FF)
     - 0
     - 0
     - 10,140 (58%)
     - Lane second full pass
   * - 11
     - ecfdae8
     - top
     - routed, final, sign-off
     - -31.0
     - -59.5
     - +20.7 (SS); sign-off -23.2 (FF)
     - 0
     - 246
     - 160,274 with the lanes
     - Top full pass
   * - 12
     - d8e18a9, 554b1b1
     - lane
     - routed, final, sign-off
     - -3.4 (final); sign-off -4.3
     - -7.4
     - +27.6 (SS); sign-off -25.1 (FF), -34.5 (shift, FF)
     - 0
     - 0
     - 10,110 (58%)
     - Lane port branch and grid
   * - 13
     - 4436fce, 4e392cb
     - top
     - routed, final, sign-off
     - -21.8 (final); sign-off -26.1
     - -27.3
     - +16.1 (SS); sign-off -5.6 (FF), -16.1 (shift, FF)
     - 0
     - 1 (M5 spacing at the keep-out)
     - 160,229 with the lanes
     - Top trunk, taps and mesh
   * - 15
     - 4e45b8a
     - lane
     - routed, final, sign-off (make signoff)
     - -13.9 (final); sign-off -13.9
     - -21.2
     - +26.4 (SS); sign-off -30.8 (FF), -3.3 (shift, FF)
     - 0
     - 0
     - 10,110 (58%)
     - make signoff from a clean checkout (runs 15 and 16)
   * - 16
     - 4e45b8a
     - top
     - routed, final, sign-off (make signoff)
     - -78.6 (final, lane pins); sign-off -29.0
     - -461.5
     - +22.6 (SS); sign-off -8.1 (FF), -3.9 (shift, FF)
     - 0
     - 0
     - 160,252 with the lanes
     - make signoff from a clean checkout (runs 15 and 16)
   * - 17
     - 01901d8
     - lane
     - routed, final, sign-off (timing and electrical only)
     - -101.0 (final); sign-off -91.2
     - -4,046.1
     - -35.2 (SS); sign-off -60.2 (FF), -43.4 (shift, FF)
     - 0
     - 0
     - 10,117 (58%)
     - Port clock by arrival, ADC pin buffers, clock leaves and the DRC stand-in
   * - 18
     - fddf573
     - top
     - run 16 from its global route: shift stage, routed, final, sign-off (timing, electrical, routing), ECO
     - -38.0 (final, lane pins); sign-off +11.2
     - -104.5
     - +22.9 (SS); sign-off -8.4 (FF), -13.4 (shift, FF); ECO +8.5 (FF, flow's SPEF) with 88 route violations
     - 0
     - 0
     - 160,243 with the lanes
     - Port clock by arrival, ADC pin buffers, clock leaves and the DRC stand-in
   * - 19
     - 1878806 (synthesis fix 8b16a49)
     - top
     - routed, final, sign-off (timing, electrical, clocks, routing, power, macros), on run 15's lane
     - -25.2 (final); sign-off met, output setup -6.6
     - -25.2
     - -11.0 (SS); sign-off -14.3 (FF), -4.9 (TT); shift met
     - 0
     - 0
     - 160,254 with the lanes
     - Port clock by arrival, ADC pin buffers, clock leaves and the DRC stand-in
   * - 20
     - ab3cb8e, part
     - lane
     - synthesis to routed, final, sign-off (stopped after slack, electrical, parasitics)
     - -3.6 (final); sign-off output setup -11.3
     - -3.6
     - +5.1 (SS); sign-off -10.7 (FF), -8.0 (TT), -1.2 (SS)
     - 0
     - 0
     - 10,144 (58%)
     - Lane port branch, and the top's hold against the estimate
   * - 21
     - 32cb674
     - top
     - synthesis to routed, final, full sign-off, on run 15's lane
     - -3.6 (final); sign-off +1.6
     - -3.6
     - +34.9 (SS); sign-off +2.1
     - 0
     - 1
     - 160,326 with the lanes
     - Lane port branch, and the top's hold against the estimate
   * - 22
     - ab3cb8e
     - lane
     - run 20 from the clock tree; stopped in detailed routing
     - -49.2 (global route, port nets)
     - -123.9
     - +8.0 (SS)
     - 2 (shift stage)
     - n/a
     - n/a
     - Lane port branch, and the top's hold against the estimate
   * - 23
     - 98b1dc7
     - lane
     - synthesis to detailed routing; final stage and sign-off not run
     - -74.9 (global route, port nets)
     - -254.4
     - +14.5
     - 1 (first global route)
     - 1 (router, iteration 53)
     - 10,231 (58%)
     - Lane flow of record 17 from synthesis
   * - 24
     - 2e1d7f9
     - lane
     - synthesis to the shift stage (GRT-0232), then from global route into detailed routing, stopped
     - -75.6 (global route, port nets)
     - -284.2
     - +9.5
     - 41 (first global route); 5 (shift stage)
     - n/a
     - 10,212 (58%)
     - Lane hold repair against the estimate
   * - 25
     - cefabbb
     - lane
     - synthesis to routed, final, full sign-off
     - -30.5 (sign-off, output ce_data[25])
     - -34.4
     - -11.5 (FF)
     - 0
     - 0
     - 10,140 (58%)
     - Lane hold repair against the estimate
   * - 26
     - 04d4fd7
     - lane
     - run 25's placement to routed, final, full sign-off
     - -38.4 (sign-off, output ce_data[25])
     - -102.9
     - -11.5 (SS)
     - 0
     - 0
     - 10,142 (58%)
     - Top on run 25's lane, and the ungated port chain
   * - 27
     - a759406
     - top
     - synthesis to routed, final, full sign-off, on run 25's lane
     - -11.5 (sign-off, output scan_out[47])
     - -33.2
     - met
     - 0
     - 0
     - 160,325 with the lanes
     - Top on run 25's lane, and the ungated port chain
   * - 28
     - cefabbb
     - lane
     - ECO on run 25's routed lane; stopped in detailed routing
     - +5.8 (repair's estimate on extraction)
     - n/a
     - +10.0 (FF)
     - n/a
     - 1,267 (router, iteration 3)
     - n/a
     - Top on run 25's lane, and the ungated port chain
   * - 29
     - 6cab3e6
     - lane
     - run 25's placement to routed, final, full sign-off
     - -11.7 (sign-off, output ce_data[25])
     - -27.6
     - -10.0 (SS)
     - 0
     - 0
     - 10,143 (58%)
     - Lane port skew met, and the ECO stage on both levels
   * - 30
     - a759406
     - top
     - ECO on run 27's routed top, sign-off of slack, electrical, clocks and routing
     - +2.8 (sign-off)
     - 0
     - +18.8
     - n/a
     - 0
     - n/a
     - Lane port skew met, and the ECO stage on both levels
   * - 31
     - b6ab388
     - lane
     - ECO on run 29's routed lane, sign-off of timing, electrical, clocks, routing, equivalence, LVS and rtl
     - -4.0 (sign-off)
     - -7.8
     - met
     - n/a
     - 0
     - n/a
     - Lane port skew met, and the ECO stage on both levels
   * - 32
     - 06cb510
     - top
     - ECO on run 27's routed top, with repair_design; sign-off without DRC
     - met (sign-off)
     - 0
     - met
     - n/a
     - 0
     - n/a
     - Lane port skew met, and the ECO stage on both levels
   * - 33
     - 378b93a
     - lane
     - make signoff, routed and ECO stage; SIGNOFF FAIL on port skew alone (49.4 ps against 47.05 ps)
     - +0.8 (sign-off)
     - 0
     - +9.5 (FF)
     - n/a
     - 0
     - 7,431
     - make signoff through the ECO stage
   * - 34
     - 378b93a
     - top
     - make signoff, routed and ECO stage on run 33's lane; DRC and levels open, nothing else fails
     - +3.6 (sign-off)
     - 0
     - +12.8
     - n/a
     - 109 in the ECO route (none in sign-off)
     - 3,719
     - make signoff through the ECO stage
   * - 35
     - 1706c22
     - lane
     - trial from run 33's placement, stat registers on an output chain; stopped in detailed routing at 1 violation
     - -75.1 (global route)
     - n/a
     - n/a
     - n/a
     - 1 after 47 iterations
     - n/a
     - make signoff through the ECO stage
   * - 36
     - 07b3dab
     - lane
     - ECO stage on run 33's routed lane with the port clock leaf move; SIGNOFF PASS, 28 passed
     - +1.0 (sign-off)
     - 0
     - +9.6 (FF)
     - n/a
     - 0
     - 7,430
     - Lane port skew by the ECO stage, and make signoff
   * - 37
     - d8b4cf0
     - lane
     - make signoff, routed and ECO stage; SIGNOFF FAIL on setup at SS and port skew at SS (early side)
     - -4.4 (sign-off)
     - -5.2
     - +9.6 (FF)
     - n/a
     - 0
     - 7,424
     - Lane port skew by the ECO stage, and make signoff
   * - 38
     - d8b4cf0
     - top
     - make signoff, routed and ECO stage on run 37's lane; slew (one scan enable net) and levels fail, DRC open
     - +3.5 (sign-off)
     - 0
     - +4.6 (shift, FF)
     - n/a
     - 0 in the ECO route
     - 3,746
     - Lane port skew by the ECO stage, and make signoff
   * - 39
     - 3482793 and a trial view script, not committed
     - top
     - trial to global route on run 34's lane with a max_transition on the lane views' data inputs
     - +1.8 (global route)
     - 0
     - +15.1
     - 0
     - not run
     - n/a
     - Lane port skew by the ECO stage, and make signoff
   * - 40
     - fa75401
     - lane
     - ECO stage with the early side on run 37's routed lane; slack, clocks and electrical only
     - -1.2 (sign-off)
     - -1.2
     - -0.6 (FF)
     - n/a
     - 0
     - n/a
     - Lane port skew by the ECO stage, and make signoff
   * - 41
     - fa75401 and a trial ECO script, not committed
     - lane
     - ECO stage on run 37's routed lane with the edited clock nets on placement estimates; stopped before its route (586 hold buffers)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - Lane port skew by the ECO stage, and make signoff
   * - 42
     - b2b3a09
     - lane
     - ECO stage with the clock pass on run 37's routed lane; slack, clocks and electrical only, all pass
     - +1.0 (sign-off)
     - 0
     - +7.8 (FF)
     - n/a
     - 0
     - n/a
     - ECO clock pass, scan enable slew and make signoff
   * - 43
     - 016f78f
     - top
     - ECO stage with the port constants lifted in repair_design on run 38's routed top; electrical and slack only, both pass
     - +1.8 (sign-off)
     - 0
     - +6.0
     - n/a
     - 0
     - n/a
     - ECO clock pass, scan enable slew and make signoff
   * - 44
     - c9781e8
     - lane
     - ECO stage on run 37's routed lane at 4 threads, stopped in its clock pass to keep memory for run 45
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - ECO clock pass, scan enable slew and make signoff
   * - 45
     - c9781e8
     - lane
     - make signoff, routed and ECO stage; SIGNOFF FAIL on setup at SS only, 26 passed
     - -2.6 (sign-off)
     - -5.2
     - +7.6 (FF)
     - n/a
     - 283 in the router's ECO check, 0 in sign-off
     - 7,429
     - ECO clock pass, scan enable slew and make signoff
   * - 46
     - c9781e8
     - top
     - make signoff, routed and ECO stage on run 45's lane; slew met, setup at SS and levels fail, DRC open
     - -0.4 (sign-off)
     - -0.4
     - +19.8 (sign-off figure)
     - n/a
     - 96 in the router's ECO check, 0 in sign-off
     - 3,749
     - ECO clock pass, scan enable slew and make signoff
   * - 47
     - c9781e8 and a trial script
     - lane
     - threshold voltage swap alone on run 45's ECO database; setup met, LVS finds 7 open nets
     - +4.5 (ECO session)
     - 0
     - +7.8 (FF)
     - n/a
     - LVS fails
     - n/a
     - ECO clock pass, scan enable slew and make signoff
   * - 48
     - f41c827 with a reroute of the swapped cells' nets
     - lane
     - the ECO's last steps on run 45's ECO database; the detailed route of the swap stopped on signal 11
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - ECO clock pass, scan enable slew and make signoff
   * - 49
     - 59576ab
     - top
     - ECO stage on run 46's routed top at 6 route threads; sign-off slack and electrical pass
     - +6.8 (sign-off)
     - 0
     - +19.8 (sign-off figure)
     - n/a
     - 97 in the router's ECO check; DRC not run
     - not read
     - ECO setup margins and derated lane views
   * - 50
     - 59576ab
     - lane
     - make signoff, stopped in the detailed route (1 violation from the 14th iteration, then one iteration silent for 26 minutes); placement differs from run 45 in two flops' mirroring
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 in the router's check, not run
     - n/a
     - ECO setup margins and derated lane views
   * - 51
     - 59576ab
     - lane
     - make signoff, second start; placement as run 45's, clock tree not; routed clean in 2,532 s, stopped 4 minutes into the ECO stage
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in the router's check
     - n/a
     - ECO setup margins and derated lane views
   * - 52
     - 59576ab
     - lane
     - ECO stage on run 51's routed lane by make in the same clone; SIGNOFF PASS with 28 passed once the stale setup row was out
     - +5.3 (sign-off)
     - 0
     - +8.5 (sign-off figure)
     - n/a
     - 0 in the router's ECO check, 0 in sign-off
     - 7,431
     - ECO setup margins and derated lane views
   * - 53
     - 688e2c8 and 36930d0 (on a508ea2)
     - top
     - floorplan to ECO with the derated lane views on run 45's lane; sign-off slack and electrical pass, flat setup -5.7 and flat hold -2.3 at FF
     - +8.8 (sign-off)
     - 0
     - +4.2 (shift, FF, sign-off figure)
     - n/a
     - 0 in the router's ECO check; DRC not run
     - not read
     - ECO setup margins and derated lane views
   * - 54
     - 19c079b
     - lane
     - make signoff from a clean clone; routed clean in 2,232 s, stopped in the ECO stage's repair route (3 violations from the 28th iteration on, the 53rd over 20 minutes)
     - -85.2 (6_final report)
     - -283.2
     - -10.2 (6_final report)
     - n/a
     - 0 in the router's check of 6_final
     - not read
     - ECO route rounds and the clock edge in the lane views
   * - 55
     - 007f82e
     - lane
     - ECO stage with route rounds on run 54's routed lane
     - +3.9 (ECO session)
     - n/a
     - +7.8 (FF, ECO session)
     - n/a
     - 9 in the router's check after three rounds, on the same three nets against VDD and VSS; sign-off not run
     - not read
     - ECO route rounds and the clock edge in the lane views
   * - 56
     - 007f82e
     - top
     - floorplan to global route on run 54's routed lane, to read the clock edge at the lane pins (about 100 ps on clk_core at every corner)
     - 0.0 (global route report)
     - 0
     - -10.0 (global route report)
     - 0
     - n/a
     - not read
     - ECO route rounds and the clock edge in the lane views
   * - 57
     - 9ec0481
     - top
     - floorplan to routed database on run 54's routed lane, to read the extracted clock edge at the lane pins (42 to 73 ps on clk_core) and flat timing at the lane boundary
     - -11.3 (6_final report)
     - -19.0
     - -25.9 at FF after the hold repair at global route (sym0_ready)
     - 0
     - 0 in the router's check
     - not read
     - ECO route rounds and the clock edge in the lane views
   * - 58
     - 9648fcc
     - lane
     - make signoff (first started on 069b1dc): routed database, then two ECO stages, the first stopped by RSZ-0074 in its setup repair, the second stopped in its repair route at 6,624 violations; signed off as routed (FINAL_STAGE=6_final)
     - -110.3 (sign-off, SS; -108.2 in the 6_final report)
     - -195.8 (6_final report)
     - -8.5 at FF (sign-off)
     - 0
     - 0 after routing; 6,624 in the stopped ECO route
     - 7,429
     - fclk side clears and a new make signoff
   * - 59
     - 9648fcc
     - top
     - make signoff with FINAL_STAGE=6_final on run 58's routed lane: routed database, signed off as routed
     - +5.3 (sign-off, SS; -5.7 in the 6_final report)
     - -5.7 (6_final report)
     - -15.5 at FF (sign-off, sym5_ready); -17.0 after the hold repair at global route
     - 0
     - 0 in the router's check; 3,472 and 64 sign-off DRC markers at the lanes' SRAM pins ('tool:' row)
     - 3,739
     - fclk side clears and a new make signoff
   * - 60
     - db30fe7
     - lane
     - make signoff from a clean clone: routed database, then the ECO stage, stopped after its hold repair (645 buffers, 1,026 nets to reroute); signed off as routed (FINAL_STAGE=6_final, from a23f670)
     - -134.8 (sign-off, SS; -127.6 in the 6_final report)
     - -2,800.4 (6_final report)
     - -30.0 at FF (sign-off, both modes)
     - 0
     - 0 after routing
     - 7,442
     - SAMPLE_COUNT qualification and a new make signoff
   * - 61
     - a23f670
     - top
     - make signoff with FINAL_STAGE=6_final on run 60's routed lane: routed database, signed off as routed
     - +1.0 (sign-off, SS; met in the 6_final report)
     - 0 (6_final report)
     - -8.6 at FF (sign-off, sym0_ready); -24.1 after the hold repair at global route
     - 0
     - 0 in the router's check; 3,498 and 64 sign-off DRC markers at the lanes' SRAM pins ('tool:' row)
     - 3,736
     - SAMPLE_COUNT qualification and a new make signoff
   * - 62
     - 3757520
     - lane
     - make final-lane eco-lane from a clean clone: through the shift-mode stage; the detailed route stood at 2 violations from about its 29th iteration and was stopped in its 53rd, so there is no routed database
     - -137.4 (global route stage's report, SS, estimate)
     - -660.4 (same report)
     - +5.9 (same report); +9.7 at FF in shift mode after the shift-mode stage
     - global route stage ended with congestion (GRT-0115); 38 overflowing edges after the shift-mode stage
     - 2 (M3 spacing) when stopped
     - n/a
     - Port clock chains, a repeatable clock-tree stage and a full ECO route
   * - 63
     - 1890195 (ECO stage from 790672f)
     - lane
     - make signoff from a clean clone: routed database (3 violations after 20 iterations, 43 after the round), then the ECO stage, started three times, the third from 790672f: clock pass, 165 hold buffers, every signal net routed again
     - -100.1 (sign-off, SS; -100.7 in the ECO report)
     - -122.7 (sign-off)
     - +2.9 at FF (sign-off); +8.6 at FF in shift mode
     - 162 overflowing edges in the ECO's global route (GRT-0115); 38 after the shift-mode stage
     - 4 in the router's check after the ECO (1 short); the kit's DRC deck passes
     - 7,456
     - Bounded detailed route, ECO legalisation and make signoff
   * - 64
     - 1890195
     - top
     - make signoff, with run 63: the top laid out on run 63's routed lane, then its ECO stage on the lane's ECO views: 226 hold buffers, three routing rounds
     - +16.0 (sign-off, SS; +15.5 in the ECO report)
     - 0 (sign-off)
     - +1.2 at FF (sign-off, ``sym0_ready``)
     - n/a (the ECO routes the changed nets incrementally)
     - 87 in the router's check after the ECO, 0 in sign-off's routing check; 3,602 and 72 sign-off DRC markers at the lanes' SRAM pins ('tool:' row)
     - 3,765
     - Bounded detailed route, ECO legalisation and make signoff
   * - 65
     - 2bb4af0 (route stage of run 63, 1890195)
     - lane
     - make signoff on run 63's databases up to 6_final: the ECO stage with 139 hold buffers released and 203 port buffers moved before its repairs, 190 hold buffers, every signal net routed again
     - +8.8 (sign-off, SS; +8.8 in the ECO report)
     - 0 (sign-off)
     - -11.3 at FF, -1.5 at TT (sign-off)
     - 0 in the ECO's global route (run 63: 162)
     - 3 in the router's check after the ECO (M3 spacing, no short); sign-off's routing check passes; LVS fails on 4 n-well islands
     - 7,446
     - Hold buffer release in the ECO
   * - 66
     - 2bb4af0
     - top
     - make signoff, with run 65: the top's ECO on run 65's final lane views: 233 hold buffers, three routing rounds
     - +16.0 (sign-off, SS; +15.5 in the ECO report)
     - 0 (sign-off)
     - +0.1 at FF (sign-off)
     - n/a (the ECO routes the changed nets incrementally)
     - 85 in the router's check after the ECO, 0 in sign-off's routing check; LVS fails on the lanes' 32 n-well islands; 3,602 and 72 sign-off DRC markers at the lanes' SRAM pins ('tool:' row)
     - 3,765
     - Hold buffer release in the ECO
   * - 67
     - cdc8884
     - lane
     - make eco-lane on run 63's databases up to 6_final, with the ECO's hold repair to 30 ps: 5,474 hold buffers; stopped in the full detailed route
     - +10.7 (the ECO's setup repair, estimate)
     - n/a
     - +30.0 at FF (the ECO's hold repair, estimate)
     - 1,654 overflowing edges in the ECO's global route
     - n/a
     - n/a
     - Hold buffer release in the ECO
   * - 68
     - 5d0cdd2
     - lane
     - make eco-lane on run 63's databases up to 6_final; stopped by the kernel for want of memory in the ECO's clock pass (8th iteration, 9 violations)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Hold buffer release in the ECO
