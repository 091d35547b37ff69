Top full pass
=============

The top was placed again on the lane of run 10 and taken through its own clock
tree, global and detailed routing, fill, extraction and the GDS (``make final-top``,
4 threads, detailed routing at 8), then judged by ``signoff run signoff/fde_top.toml
-j 10 --record`` and by the flat timing and clock table checks.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - notes
   * - placement
     - 0 (worst +27.1, every class)
     - +13.8
     - top-internal +78.7 ps, band 12.6%
   * - clock tree
     - 0 (worst +1.5)
     - +10.3
     - lane pins 381.9 to 383.4 ps, 867 hold buffers
   * - global route
     - 0 (worst +1.7)
     - +6.3 (SS and FF)
     - no overflow, 2,276 more hold buffers, 1,255 s
   * - detailed route
     - n/a
     - n/a
     - 4,520 s at 8 threads, 246 violations left at iteration 10
   * - final (SPEF, SS only)
     - -31.0
     - +20.7 (SS)
     - 160,274 um2 with the lanes

The trunk now reaches all eight lane pins within 1.5 ps of each other, but the
balance loop's 19.5 ps at the top's registers became 61.1 ps by the end of the
stage (lanes' registers 615.9 ps, top's 554.8 ps), after hold repair and
legalization. The delay buffers need to be fixed in place before repair.

::

    round 0 lane pins 371.2 lanes' registers 604.5 top's registers 525.6 offset 78.9
    round 1 lane pins 365.5 lanes' registers 598.8 top's registers 618.3 offset -19.5
    clk_core mean arrival: lanes' registers 615.9 ps, top's registers 554.8 ps

Detailed routing fell to 257 violations by the fifth iteration and to 246 by the
tenth. All of them lie at y 49.7 to 50.0 um, just under the lanes' south edge,
where the band's M5 straps end 0.096 um below the lanes and the signal wires climb
on M5 into the lanes' south pins::

    violation type: Short
            srcs: net:start_count\[67\] net:VSS
            bbox = (238.6080, 49.9090) - (238.6320, 49.9200) on Layer M5

Sign-off gave ``SIGNOFF FAIL fde_top`` with 17 checks passed (among them
equivalence, the bench, coverage, mutants, power at 723 mW and the SDC checks) and
these misses, each listed in ``signoff/pending``. DRC took 6,336 s of the run:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -31.0 ps (2 endpoints), hold -23.2 ps at FF (12), shift hold -16.1 ps (36)
     - lane 7's scan outputs to their far pipeline registers; the band's address bus; shift mode is not repaired by the flow
   * - electrical
     - 26 pins over the 320 ps slew limit, worst 407 ps
     - a long band net after routing
   * - clocks
     - port skew 56.8 ps against 47 ps, clock slew 100 ps at TT against 60 ps
     - the top's register tree
   * - routing, lvs
     - 246 violations, 90 shorts, one merged net in the GDS trace
     - band straps under the lanes' pins
   * - macros
     - SLVT implant obstructions of the lane abstract missing
     - the top keeps the placed lane's master
   * - gatesim
     - every run stops at time 0
     - a lane assertion fires before the first reset when the top's reset chain powers up at 1
   * - ir
     - 8.49% (VDD), 7.99% (VSS) against 2.0%
     - the M6 and M7 mesh over the lanes carries 660 mW
   * - rtl
     - 21 registers of the reciprocal differ
     - recoded by synthesis, equivalence with the synthesized netlist passes
   * - drc
     - 36 bent M5 wires (M5.AUX.3) at y 49.91 um
     - the router's jogs around the same strap ends
   * - levels
     - the lane's own run fails
     - record 10
   * - crossings
     - 26 unlisted
     - the reset pin, chain 0's pipeline registers and the constant count bit, now listed; a crossings run on the same database then passed

The flat timing check gave -60.0 ps of setup at SS (scan paths inside lane 7) and
-23.2 ps of hold at FF (the band bus). The clock table gave fclk insertion at most
211.0 ps at SS, capture skew at most 45.0 ps, top-route skew 21.4 ps against 15 ps,
clk_core insertion 757.5 ps against 590 ps, and 68.8 ps of skew across the nine
partitions against 100 ps.

Every figure that involves an SRAM rests on its typical-only view and is an
estimate.
