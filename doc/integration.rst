Pochard-FDE integration notes
=============================

``fde_top`` is a hard block of 732.324 x 288.266 um that the chip places as one
macro. It holds eight placements of the hardened lane ``fde_lane`` in a row above a
48 um south band, routes up to M7 and takes its supply on M7 straps. Ports, registers
and protocols are in the interface note (Pochard-FDE interface) and the budgets behind
them in the plan (Pochard-FDE plan).

The block is not signed off. The figures below come from one ``make signoff`` on a
clean checkout of commit d8b4cf0, in which the ECO stage (``7_eco``) is the final
stage of both levels, so the release databases and the hand-off views are those of
the ECO stage. Run 37 is its lane and run 38 its top (record 23 in ``runs/``).
Figures come from those runs and their hand-off read-back unless a row names another
run. Release 1.0 (commit 4e45b8a, runs 15 and 16) is no longer quoted here.

Both levels end in ``SIGNOFF FAIL``. The lane misses two items, both at SS:

- setup, by 4.4 ps on 2 of 14,705 endpoints, from ``sym_ready`` to
  ``u_out_fifo.used[4]_reg/D``,
- port skew on ``clk_core``, 47.4 ps against 47.05 ps on the early side. Six of the
  309 port registers are over, and the worst is ``u_control.start_count[13]_reg``,
  clocked at 211.0 ps against the lane's mean of 258.4 ps.

The top fails its electrical check on slew. The scan enable pins of 10
``u_engine.u_datapath.carry_im`` registers see up to 384.2 ps at SS against 320 ps,
and the same 10 pins are over at TT and FF in both modes. The top also fails the level
check, which follows the lane's verdict, and leaves open its DRC item, which stays on
its 'tool:' row. The 3,536 markers of that item (3,472 M4.W.3 and 64 M4.S.2, in 430
of 2,146 windows) all lie on the lanes' SRAM pins, so its stand-in (``make
drc-black-boxes``) passes. Every other sign-off check that applies passes at both
levels, the top's slack included. Of the project's own checks, flat timing and the
clock table fail. The ``clk_core`` distribution and the port budgets are still being
closed, so the sections that depend on them are marked and their figures will change.

Outline and pins
----------------

The outline is a rectangle with its origin at the lower left. Every signal pin is a
0.024 x 0.084 um shape on the die edge, and the abstract holds each one as drawn.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - place (um)
   * - south
     - ``adc<k>_fclk``, ``adc<k>_data[15:0]`` (17 per lane, 136 in all)
     - M5
     - lane ``k`` from x = 41.052 + 91.776k to 47.964 + 91.776k, 0.432 um apart, ``fclk`` first, then ``data[15]`` to ``data[0]`` from west to east
   * - south
     - ``clk_core``
     - M5
     - x = 364.140, 2.0 um west of the keep-out
   * - north
     - ``sym<k>_valid``, ``sym<k>_ready``, ``sym<k>_last``, ``sym<k>_data[19:0]`` (23 per lane, 184 in all)
     - M5
     - lane ``k`` from x = 59.148 + 91.776k to 68.652 + 91.776k, 0.432 um apart
   * - west
     - ``cfg_*`` (35), ``sts_*`` (35), ``rst_n``, ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in[51:0]``, ``scan_out[51:0]`` (178 in all)
     - M4
     - y = 1.98 to 44.46, 0.24 um apart, in that order from the south
   * - over the outline
     - ``VDD``, ``VSS``
     - M7
     - see Power

The 499 signal pins match the netlist's ports and the timing models' pins one for
one (read-back of run 38). The lanes stand at x = 5.040 + 91.776k, y = 50.016 um,
with 11.964 um channels between them.

The abstract blocks M1 to M7 and every implant layer over the whole outline except
the keep-out. M8 and above are free for the chip.

PLL keep-out
------------

The keep-out is x = 366.162 to 406.162 um and y = 0 to 30 um on the south edge,
20 um east of the die centre. The block holds no cell, no wire and no supply strap in
it on any layer, and the abstract leaves it open on every layer, so the chip can place
the PLL there. The kit's technology has no overlap layer, so the chip's placer must be
told that this part of the rectangle is free.

The chip must keep out of the keep-out every route to the pins of the block other than
the PLL output to ``clk_core``. No pin of the block needs it: ``clk_core``
is 2.0 um west of it, lane 4's ADC pins start 2.0 um east of it, and lane 3's end at
x = 323.292 um.

Power
-----

.. list-table::
   :header-rows: 1

   * - pin
     - shapes
     - width and pitch
     - extent
   * - ``VDD``
     - 67 straps on M7
     - 0.544 um, 10.88 um
     - y = 0.531 to 287.559 um, from y = 30.072 um over the keep-out
   * - ``VSS``
     - 68 straps on M7
     - 0.544 um, 10.88 um
     - as ``VDD``, each 0.704 um west of a ``VDD`` strap, and one more at x = 731.228 um

The chip grid must join the M7 straps from above over the whole outline. Every lane's
current flows through the top's M6 and M7 mesh to these straps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - power at the workload's activity (zero-delay simulation)
     - 725.7 mW in the block, with 82.7 mW in each lane (estimates)
     - sign-off power, runs 38 and 37
   * - current per rail at 0.7 V
     - 1.04 A into ``VDD`` and out of ``VSS`` (118 mA per lane)
     - derived from the power above
   * - static drop budget
     - 3% of the supply from the M7 pins to any cell: 2.0% in the top and 1.0% in each lane
     - specification
   * - static drop found
     - top 0.73% (``VDD``) and 1.11% (``VSS``), and lane 0.41% (``VDD``) and 0.42% (``VSS``) (estimates)
     - sign-off IR, runs 38 and 37

The block's 3% counts from its own M7 pins, so none of the chip's drop is in it. The
chip keeps for itself whatever its total budget leaves above those 3%. The drop found
in runs 37 and 38 is within the block's share.

Clocks
------

*This section depends on the clock distribution, which is still being closed (item 5
still fails at SS). Its figures are those of runs 37 and 38 (``make clock-table``
and sign-off) unless a row says read-back.*

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - source and use
     - insertion at SS / FF
     - limit
   * - ``clk_core``
     - ``clk_core``
     - 941 ps
     - the PLL, functional mode
     - 704.2 / 481.6 ps to the latest register, failing at SS
     - 590 ps (item 5), of which 275 ps to the lane ports
   * - ``fclk0`` to ``fclk7``
     - ``adc<k>_fclk``
     - 2272 ps, DDR
     - forwarded by each ADC, asynchronous to ``clk_core`` and to each other
     - at most 212.5 / 119.4 ps to the capture flops
     - 350 ps (item 4)
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - the tester, shift mode only, through the mux at the clock root onto the ``clk_core`` trunk
     - mean 878.5 / 477.5 ps (read-back)
     - none

In functional mode the mean ``clk_core`` arrival at the registers is 549.0 ps
at SS and 327.1 ps at FF (read-back). The synchronous port budgets below count from
that arrival, not from the pin. The ``clk_core`` skew across partitions (item 5) is
135.4 ps at SS and 130.5 ps at FF against 100 ps, so item 5 fails (run 66). The
top's registers sit 1.7 ps after the lanes' mean at SS and 40.5 ps ahead of it at FF
against 50 ps (R10, the balance of means, run 66), so 9.5 ps of that limit is left
at FF.

The SDCs drive every clock pin from a BUFx2, but the timing models are written
without it, because its delay would be counted into every arc. The chip times its own
driver of ``clk_core`` and of each ``adc<k>_fclk``.

Clock table
~~~~~~~~~~~

The table gives items 4 and 5 for each lane placement and for the top's own registers,
in ps. The fclk insertion is the latest fclk arrival at a lane's 32 capture flops,
the capture skew is the spread of clock-to-data offsets at those flops, and the top
route is that skew's share from the pins to the lane. The ``clk_core`` insertion and
mean are the latest and the mean latency over a partition's registers. The skew
across partitions is the latest latency in one partition less the earliest in
another, for the pair of partitions where that is largest. The script's table also
gives each partition's earliest latency and its own worst skew against the other
partitions (the ``core_earl`` and ``core_skew`` columns). The table below is the
script's own, copied from ``make clock-table`` (``scripts/clock_table.tcl``, judged by
``scripts/clock_table_report.tcl``) on the ECO databases of runs 65 (lane) and 66
(top). An SS figure that rests on a path through an SRAM
would be an estimate (Estimates), but none here does, because item 5 leaves the
macros out and item 4 ends at the capture flops. Only the SRAM clock pins' load on
the tree comes from their typical views.

::

    corner part      fclk_ins capt_skew top_route  core_ins core_earl core_mean core_regs core_skew  result
    slow   u_lane0      205.2      35.5       5.0     685.1     561.8     598.8      6753     131.8  FAIL core_insertion,core_skew
    slow   u_lane1      205.6      34.2       4.6     681.9     559.0     596.0      6753     134.6  FAIL core_insertion,core_skew
    slow   u_lane2      206.3      33.4       3.9     680.3     558.5     595.4      6753     135.1  FAIL core_insertion,core_skew
    slow   u_lane3      212.5      32.2       6.7     681.6     559.7     596.6      6753     133.9  FAIL core_insertion,core_skew
    slow   u_lane4      208.1      43.4       8.1     680.5     558.2     595.2      6753     135.4  FAIL core_insertion,core_skew
    slow   u_lane5      207.0      33.3       4.8     685.0     562.2     599.2      6753     131.4  FAIL core_insertion,core_skew
    slow   u_lane6      204.8      37.1       5.4     693.6     570.0     607.0      6753     135.4  FAIL core_insertion,core_skew
    slow   u_lane7      206.5      43.2       9.4     680.5     558.5     595.4      6753     135.1  FAIL core_insertion,core_skew
    slow   top              -         -         -     663.2     558.5     599.7      4623     135.1  FAIL core_insertion,core_skew
    slow   all      balance of means, the top's mean less the lanes' mean: 1.7  PASS
    slow   all      skew across partitions 135.4, from u_lane4/u_control.start_count[18]_reg/CLK (rise) at 558.2 ps to u_lane6/scan_lockup_0/CLK (fall) at 693.6 ps
    fast   u_lane0      114.6      16.1       2.4     462.5     376.1     411.1      6753     123.1  FAIL core_skew
    fast   u_lane1      114.9      15.1       2.3     459.5     373.6     408.5      6753     120.1  FAIL core_skew
    fast   u_lane2      115.4      14.8       1.9     455.4     370.5     405.4      6753     116.0  FAIL core_skew
    fast   u_lane3      120.0      17.0       4.5     457.2     372.0     407.0      6753     117.9  FAIL core_skew
    fast   u_lane4      115.7      23.4       5.6     456.2     371.0     405.9      6753     116.8  FAIL core_skew
    fast   u_lane5      116.0      15.0       2.6     461.3     375.2     410.2      6753     121.9  FAIL core_skew
    fast   u_lane6      114.3      17.9       3.0     469.8     382.5     417.5      6753     130.5  FAIL core_skew
    fast   u_lane7      115.5      23.4       6.2     456.5     371.4     406.3      6753     117.2  FAIL core_skew
    fast   top              -         -         -     425.0     339.4     368.4      4623     130.5  FAIL core_skew
    fast   all      balance of means, the top's mean less the lanes' mean: -40.5  PASS
    fast   all      skew across partitions 130.5, from u_registers0.access_data_out[10]_reg/CLK (rise) at 339.4 ps to u_lane6/scan_lockup_0/CLK (fall) at 469.8 ps

Item 4 passes in every lane at both corners. Item 5's insertion fails at SS in all
nine partitions, worst in lane 6, and passes at FF. Its skew across partitions is
set by lane 4's ``u_control.start_count[18]_reg`` (558.2 ps) and lane 6's
``scan_lockup_0`` (693.6 ps, falling edge) at SS, and by the top's
``u_registers0.access_data_out[10]_reg`` (339.4 ps) and lane 6's ``scan_lockup_0``
(469.8 ps, falling edge) at FF.

ADC bundles
-----------

*This section depends on the port budgets.*

Item 4 of the specification is measured inside the block from its pins: at most 350 ps from
``adc<k>_fclk`` to the capture flops, and at most 50 ps of clock-to-data skew at them,
of which the top-level route from the pins to the lanes may take 15 ps. Run 38 meets
it in all eight lanes at SS and FF. The worst capture skew is lane 7's, 38.6 ps at SS,
and the largest top route share is lane 5's, 10.0 ps at SS (Clock table).

The block needs each lane's data valid 380 ps before and after each edge of that lane's
fclk, both edges, measured at the pins. Each bit lasts half the fclk period,
1136 ps, so the chip's route from the ADC's pads to the 17 pins of a lane must
hold, together with the ADC's own output skew:

- at most 1136 - 2 x 380 = 376 ps of spread between the fclk edge and the earliest and
  latest data bit at the pins,
- the fclk duty cycle at the pin within the same 376 ps, because the falling edge is
  timed at half the period,
- data and fclk of one lane routed as one matched bundle (same layers, same length,
  the same buffer cell on every net), in the pins' order, with no inverting or
  re-timing stage,
- a drive at the pins at least as strong as a BUFx4 on the data and a BUFx2 on fclk,
  because the insertion and skew figures above are timed with those drivers.

Inside the block, the pin buffer and route to the lane ports are budgeted in the lane
SDC as 15 ps either way. The block's 17 pin buffers of a lane are one cell,
BUFx4f (LVT), whose rising and falling delays lie closer than a BUFx4's: the lane
captures on both edges, so that difference counts twice in the bundle's skew (21.2 ps
with BUFx4 against 9.2 ps with BUFx4f on the same routes of run 16, record 16).

Port budgets
------------

*This section depends on the port budgets, which are being reworked. The figures are
those of the two top-level SDCs.*

Delays are outside the block, in ps. "Mean" is the mean arrival of the mode's clock at
the registers (Clocks), which the SDC takes as the clock pin of the register
nearest that mean.

.. list-table::
   :header-rows: 1

   * - ports
     - functional mode (``clk_core``)
     - shift mode (``scan_clk``)
     - driver or load in the SDC
   * - ``adc<k>_data``
     - input 380 (min) to 756 (max) after each edge of ``fclk<k>`` at its pin
     - 0 to 3000 from the mean
     - BUFx4
   * - ``sym<k>_ready`` in, ``sym<k>_valid``, ``sym<k>_last``, ``sym<k>_data`` out
     - 0 to 330 from the mean
     - 0 to 3000 from the mean
     - BUFx2, 4 fF
   * - ``cfg_valid``, ``cfg_last``, ``cfg_data``, ``sts_ready`` in, ``cfg_ready``, ``sts_valid``, ``sts_last``, ``sts_data`` out
     - 0 to 470 from the mean
     - 0 to 3000 from the mean
     - BUFx4, 12 fF
   * - ``test_mode``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - 0 to 470 from the mean
     - 0 to 3000 from the mean
     - BUFx2, 4 fF
   * - ``scan_clk``
     - an idle input, 0 to 470 from the mean
     - clock
     - BUFx2
   * - ``clk_core``, ``adc<k>_fclk``
     - clocks
     - idle inputs, 0 to 3000 from the mean (``adc<k>_fclk`` held at 1)
     - BUFx2
   * - ``rst_n``
     - at most 470 outside, bounded at 941 to the synchronizer, no hold check
     - at most 3000 outside, bounded at 10,000, no hold check
     - BUFx2

In shift mode every input is driven by a BUFx2 and every output loads 4 fF.
In the OpenSTA read-back of run 38 the mean ``clk_core`` arrival comes out at 549.0 ps
at SS and 327.1 ps at FF, against 535.8 and 329.4 ps in the OpenROAD sessions that
write the models, which read the SDC without the clock pins' driving cells. A budget
can therefore move by about 13 ps with the session that reads the SDC.

Reset and test mode
-------------------

``rst_n`` asserts asynchronously and must stay low for at least 10 ``clk_core``
cycles with ``clk_core`` running. Each clock domain leaves reset on its own clock.
``cfg_ready`` rises in the first cycle after the release, and the lanes come out of
reset disabled with their clocks gated. A lane's fclk domain enters reset at once,
with or without fclk, and leaves it two fclk edges after the release reaches it.

.. list-table::
   :header-rows: 1

   * - pin
     - functional mode
     - shift mode
   * - ``test_mode``
     - 0, static
     - 1, static. ``scan_clk`` drives the ``clk_core`` trunk and every lane's fclk branch
   * - ``scan_en``
     - 0
     - 1. Every scan flop takes its scan input and every clock gate is open
   * - ``adc<k>_fclk``
     - running
     - held at 1, as the ADCs park them
   * - ``clk_core``
     - running
     - idle

Only these two modes are constrained. Capture cycles at speed with ``test_mode`` at 1
and ``scan_en`` at 0 are not timed.

Scan chains
-----------

Lane ``k``'s six chains are on ports ``6k`` to ``6k+5``, and each passes one top
register on the way in and one on the way out (``u_scan_pipe<k>``), placed 30% of the
way from the west pins. The top's own chains are on ports 48 to 51. The lengths are
those of runs 37 (lane) and 38 (top) in the scan shift checks, and the pipeline
registers are counted.

.. list-table::
   :header-rows: 1

   * - ports
     - flops between the pins
     - order and notes
   * - ``6k``
     - 393
     - lane ``k``'s fclk-domain flops (capture, FIFO write side, counters), 16 of them on the falling edge
   * - ``6k+1``
     - 1,347
     - the lane's ungated control and status flops first, then one lockup latch and the gated core flops
   * - ``6k+2`` to ``6k+4``
     - 1,347 each
     - lane core flops
   * - ``6k+5``
     - 1,343
     - lane core flops
   * - 48, 49, 50, 51
     - 1,110, 1,111, 1,111, 1,121
     - top flops, out from the west pins along the band and back, 18 lockup latches each

Inside each level the chains are stitched by location in 10 um bands, with a lockup
latch wherever a chain changes clock branch. Reset synchronizers and the first stage of
every synchronizer stay off the chains. The exact order is in the netlist. All 52
chains shift end to end in simulation (``make scan-shift-lane`` and ``make
scan-shift-top`` on runs 37 and 38). No chain exceeds the specification's 1,500 flops.

Asynchronous exceptions
-----------------------

The forwarded clocks are asynchronous to ``clk_core`` and to each other. Every path
between them lies inside a lane, so no path of the chip's meets one. Apart from
``rst_n``, no exception reaches a pin.

.. list-table::
   :header-rows: 1

   * - SDC
     - paths
     - exception
     - reason
   * - top, functional mode
     - from ``rst_n``
     - at most 941 ps, no hold check
     - asynchronous assertion into the reset synchronizer, which releases on ``clk_core``
   * - top, functional mode
     - into and out of each lane's chain 0 scan port
     - at most 941 ps, no hold check
     - the chain holds fclk flops and carries data only in shift mode, where every flop runs on ``scan_clk``
   * - top, shift mode
     - from ``rst_n``
     - at most 10,000 ps, no hold check
     - as in functional mode
   * - top and lane, shift mode
     - to the D pins of the scan flops
     - not timed
     - ``scan_en`` is 1, so no D pin is sampled. The scan shift check flushes every chain with every functional input unknown
   * - lane, functional mode
     - FIFO pointers, FIFO words, start count and its toggles, restart request and acknowledge, sample counter and its running flag
     - at most 941 ps without clock latency, no hold check
     - Gray-coded pointers and counters, four-phase handshakes and held data, each into a two-flop synchronizer
   * - lane, functional mode
     - ``clk_core`` to the fclk domain's reset synchronizers
     - at most 941 ps, no hold check
     - asynchronous assertion, release through the synchronizers
   * - lane, functional mode
     - the lane's ``scan_in[0]`` and ``scan_out[0]``
     - one ``clk_core`` period plus the mean arrival, no hold check
     - chain 0's fclk flops meet ports budgeted against ``clk_core``
   * - lane, shift mode
     - the reset pins of the fclk reset synchronizers, the D pins of every first synchronizer stage
     - not timed
     - off the chains and never read while ``scan_en`` is 1

Hand-off views
--------------

We write the views of both levels from their final databases with ``make handoff``,
into ``build/handoff/<level>/``, and read each of them once as the chip would with
``make handoff-readback``. In runs 37 and 38 the final databases are those of the
ECO stage (``7_eco``) at both levels. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout
     - ``<level>.gds``
     - a copy of the final GDS
   * - abstract
     - ``<level>.lef``
     - ``write_abstract_lef`` in a session of its own, with the blockages above
   * - timing models
     - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - ``write_timing_model`` in one session per corner, with that corner's cell views, the functional-mode SDC and the extracted parasitics. The top's models read the lane's model of the same corner. Each check arc then gains the level's derates, the difference between its worst paths timed with them and without them, and every input pin gets a 320 ps ``max_transition``. The clock-to-output arcs are left as written, so the chip's SDC must derate the block's cell delays as it does any cell's (the top's SDC does so for the lanes). The plain model and the table of added derates are kept in ``model/``. The check arcs are scalars timed at a sharp edge on the clock ports, so a slower edge from the chip delays the block's clock beyond them, which costs hold at the block's inputs (6.6 ps for a 100 ps edge at FF on the lane of run 54)
   * - netlist
     - ``<level>.v``
     - a copy of the final netlist
   * - parasitics
     - ``<level>.spef``
     - a copy of the final extraction
   * - constraints
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - copies of the level's two SDCs

The read-back uses OpenROAD for the abstracts and models, OpenSTA for the models and
for the netlist, parasitics and SDC of each mode at SS and FF, and KLayout for the
GDS. It fails on a missing or empty view, on a pin that the abstract, the models and the
netlist do not share, on an obstruction or pin in the keep-out, on a loaded net
without parasitics, and on a GDS shape outside the outline. ``make
handoff-readback-bad`` cuts one pin from a copy of the lane's abstract and passes only
when the read-back fails on that pin. From the ECO databases of runs 37 and 38
(record 23)::

    fde_top abstract: CLASS BLOCK, 732.324 x 288.266 um, 499 signal pins on M4 M5, VSS on M7 (135 shapes), VDD on M7 (135 shapes)
    fde_top abstract: keep-out 366.162 0 406.162 30.000 um open on every layer
    fde_top model ss in OpenSTA: 238 inputs, 263 outputs, arcs: 263 Reg Clk to Q, 351 hold, 9 max clock tree path, 9 min clock tree path, 352 setup; checks against adc0_fclk adc1_fclk adc2_fclk adc3_fclk adc4_fclk adc5_fclk adc6_fclk adc7_fclk clk_core
    fde_top gds: top cell fde_top, 180 cells, bounding box 0.000 0.000 732.324 288.266 um inside the outline 732.324 x 288.266 um
    fde_top gds: 39 layers drawn, empty cells: fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64

The read-back's STA sessions give these worst slacks, beside sign-off's on the same
databases. Sign-off's figure is the worse of its setup and output setup items (hold
and output hold for the hold columns). A miss is followed by its number of failing
endpoints in parentheses.

.. list-table::
   :header-rows: 1

   * - level and mode
     - from
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - top, functional
     - read-back, run 38
     - +3.9 ps
     - +41.5 ps
     - +192.8 ps
     - +11.6 ps
   * - top, functional
     - sign-off, run 38
     - +3.5 ps
     - +41.5 ps
     - +188.8 ps
     - +14.8 ps
   * - top, shift
     - read-back, run 38
     - +4878.8 ps
     - +41.9 ps
     - +4937.5 ps
     - +2.5 ps
   * - top, shift
     - sign-off, run 38
     - +4745.5 ps
     - +42.1 ps
     - +4824.1 ps
     - +4.6 ps
   * - lane, functional
     - read-back, run 37
     - -4.4 ps (2)
     - +15.9 ps
     - +156.3 ps
     - +3.6 ps
   * - lane, functional
     - sign-off, run 37
     - -4.4 ps (2)
     - +15.9 ps
     - +152.3 ps
     - +9.6 ps
   * - lane, shift
     - read-back, run 37
     - +874.2 ps
     - -75.6 ps (50)
     - +903.5 ps
     - -82.3 ps (52)
   * - lane, shift
     - sign-off, run 37
     - +1068.6 ps
     - +45.0 ps
     - +1022.2 ps
     - +10.0 ps

These slacks come from the handed-off views and are not the sign-off verdict. In
functional mode the read-back lies within 4.0 ps of sign-off in setup and within
6.0 ps in hold at both levels, and the top's shift-mode hold within 2.1 ps. Both
find the lane's setup miss at SS, on two endpoints with the worst at
``u_out_fifo.used[4]_reg/D``. The top's shift-mode setup differs by up to 133 ps, at
other endpoints (``scan_lockup_0`` in the read-back, ``scan_lockup_9`` at SS and
``u_engine.input_data[18]_reg/SI`` at FF in sign-off) and on slacks above 4.7 ns,
which was not read further.

The lane's worst shift-mode hold miss lies on an output at both corners
(``stat_sample_count[2]`` at SS, ``stat_sample_count[23]`` at FF). The read-back
names only the worst endpoint, so the other misses were not listed. Sign-off finds no
output hold miss in the lane's shift mode (+79.0 ps at SS and +13.1 ps at FF on the
worst output). For release 1.0 such a difference was put down to OpenSTA's clock
gate model. With ``scan_en`` held at 1 at its port, no rising edge passes the lane's
root gate, so about 6,600 of the lane's 7,153 registers were untimed in shift mode
and left out of the mean arrival, which sign-off counts, and the reference register
of the shift SDC sat on the fclk branch. The flow's
shift-mode hold stage holds ``scan_en`` at the scan enable pins instead and then
finds sign-off's mean (record 15). A chip flow that reads the shift SDC in plain
OpenSTA must do the same.

That explanation was not confirmed for runs 37 and 38. The figures point the same
way but do not fit it:

- The read-back takes the lane's ``scan_clk`` mean at 407.6 ps at SS and 253.7 ps at
  FF, against 269.6 and 182.0 ps in sign-off, so its reference is 138.0 ps and
  71.7 ps later. A later reference lowers output hold slack by the same amount.
- That shift does not account for the miss at either corner. At SS it leaves every
  output at -59.0 ps or better (79.0 - 138.0), yet the read-back gives -75.6 ps, so
  at least 16.6 ps is unexplained.
- At FF the shift leaves every output at -58.6 ps or better (13.1 - 71.7), yet the
  read-back gives -82.3 ps, so at least 23.7 ps is unexplained. Note that the
  functional-mode lane means at FF also differ, 165.5 ps in the read-back against
  175.2 ps in sign-off, and that difference was not explained either.
- The shift-mode setup at ``u_capture.fall_data[10]_reg/SI``, the worst endpoint in
  both, is 194.4 ps lower at SS and 118.7 ps lower at FF in the read-back, more than
  the later reference alone would take.
- The read-back reports neither how many registers its mean counts nor which
  reference register it takes, so the count of untimed registers and the branch of
  the reference were not checked on this run.

The views have these gaps, and the chip must allow for them:

- One parasitics file serves every corner. The kit's extraction rules hold a single
  model, so no SS or FF parasitics exist, and the SS and FF figures use nominal wires.
- The SDCs take the mean clock arrival from the sign-off command's SDC helper and need
  ``clock_tree_built`` set to 1 before they are read. A chip flow without the helper
  must replace those budgets with fixed delays from the figures above.
- The timing models list ``VDD`` and ``VSS`` as plain input pins without arcs, and
  they model the functional mode only.
- The SRAM cells are empty in the GDS, because the kit's fakeram and fakeregfile macros
  are abstracts only. The chip's GDS merge must supply their layouts.
- The netlists keep the filler and decap cells, which have no timing views, so a
  timer reads them as black boxes.

Estimates
---------

The SRAMs have typical-only views, so every figure that rests on them is an estimate:
every timing figure on a path through an SRAM, the power and current figures (SRAM
power as the specification states it, 4 mW per 256x64 and 2.5 mW per two-port macro),
and the static drop figures.
