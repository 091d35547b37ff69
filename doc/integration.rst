Pochard-FDE integration notes
=============================

``fde_top`` is a hard block of 732.324 x 288.266 um that the chip places as one
macro. It holds eight placements of the hardened lane ``fde_lane`` in a row above a
48 um south band, routes up to M7 and takes its supply on M7 straps. Ports, registers
and protocols are in the interface note (Pochard-FDE interface) and the budgets behind
them in the plan (Pochard-FDE plan).

The block is not signed off. Release 1.0 is commit 4e45b8a, built by one
``make signoff`` from a clean checkout: run 15 is its lane and run 16 its top (record
15 in ``runs/``). Figures below come from those runs and their hand-off read-back
unless a row names an earlier run (runs 12 and 13, record 14 for the earlier
read-back). The clock distribution and the port budgets are still being closed, so
the sections that depend on them are marked and their figures will change.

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
one (read-back). The lanes stand at x = 5.040 + 91.776k, y = 50.016 um, with 11.964 um
channels between them.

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
     - 724 mW in the block, with 82.5 mW in each lane (estimates)
     - sign-off power, runs 16 and 15
   * - current per rail at 0.7 V
     - 1.03 A into ``VDD`` and out of ``VSS`` (118 mA per lane)
     - derived from the power above
   * - static drop budget
     - 3% of the supply from the M7 pins to any cell: 2.0% in the top and 1.0% in each lane
     - specification
   * - static drop found
     - top 0.73% (``VDD``) and 1.10% (``VSS``), and lane 0.41% on both (estimates)
     - sign-off IR, runs 16 and 15

The block's 3% counts from its own M7 pins, so none of the chip's drop is in it. The
chip keeps for itself whatever its total budget leaves above those 3%. The drop found
in runs 15 and 16 is within the block's share.

Clocks
------

*This section depends on the clock distribution, which is still being closed. Its
figures are those of run 16 (``make clock-table`` and sign-off) unless a row says
read-back.*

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
     - 650.6 / 448.0 ps to the latest register, failing at SS
     - 590 ps (item 5), of which 275 ps to the lane ports
   * - ``fclk0`` to ``fclk7``
     - ``adc<k>_fclk``
     - 2272 ps, DDR
     - forwarded by each ADC, asynchronous to ``clk_core`` and to each other
     - at most 240.8 / 130.1 ps to the capture flops
     - 350 ps (item 4)
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - the tester, shift mode only, through the mux at the clock root onto the ``clk_core`` trunk
     - mean 808.3 / 439.5 ps (read-back)
     - none

In functional mode the mean ``clk_core`` arrival at the registers is 522.5 ps
at SS and 309.8 ps at FF (read-back). The synchronous port budgets below count from
that arrival, not from the pin. The skew across the nine partitions is 47.3 ps at SS
against 100 ps, and the top's registers sit 7.5 ps from the lanes' mean at SS and
37.0 ps at FF against 50 ps.

The SDCs drive every clock pin from a BUFx2, but the timing models are written
without it, because its delay would be counted into every arc. The chip times its own
driver of ``clk_core`` and of each ``adc<k>_fclk``.

ADC bundles
-----------

*This section depends on the clock distribution and the port budgets.*

Item 4 of the specification is measured inside the block from its pins: at most 350 ps from
``adc<k>_fclk`` to the capture flops, and at most 50 ps of clock-to-data skew at them,
of which the top-level route from the pins to the lanes may take 15 ps. Run 16 gives
54.4 ps of capture skew and 21.2 ps of top route at SS, so both still fail there
(25.7 ps and 7.5 ps at FF).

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
In OpenSTA the mean ``clk_core`` arrival comes out at 561.9 ps at SS, against 556.8 ps
in the OpenROAD session that writes the models, so a budget moves by about 5 ps with
the tool that reads the SDC.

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
those of runs 10 (lane) and 11 (top), and the pipeline registers are counted.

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
     - 1,106, 1,107, 1,107, 1,116
     - top flops, out from the west pins along the band and back, 18 lockup latches each

Inside each level the chains are stitched by location in 10 um bands, with a lockup
latch wherever a chain changes clock branch. Reset synchronizers and the first stage of
every synchronizer stay off the chains. The exact order is in the netlist. All 52
chains shift end to end in simulation (``make scan-shift-top``, runs 7 and 10). No
chain exceeds the specification's 1,500 flops.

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
``make handoff-readback``. Nothing under ``build/`` is committed.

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
     - ``write_timing_model`` in one session per corner, with that corner's cell views, the functional-mode SDC and the extracted parasitics. The top's models read the lane's model of the same corner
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
when the read-back fails on that pin. From the databases of runs 15 and 16
(record 15)::

    fde_top abstract: CLASS BLOCK, 732.324 x 288.266 um, 499 signal pins on M4 M5, VSS on M7 (135 shapes), VDD on M7 (135 shapes)
    fde_top abstract: keep-out 366.162 0 406.162 30.000 um open on every layer
    fde_top model ss in OpenSTA: 238 inputs, 263 outputs, arcs: 263 Reg Clk to Q, 351 hold, 9 max clock tree path, 9 min clock tree path, 352 setup; checks against adc0_fclk adc1_fclk adc2_fclk adc3_fclk adc4_fclk adc5_fclk adc6_fclk adc7_fclk clk_core
    fde_top gds: top cell fde_top, 170 cells, bounding box 0.000 0.000 732.324 288.266 um inside the outline 732.324 x 288.266 um
    fde_top gds: 39 layers drawn, empty cells: fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64

.. list-table::
   :header-rows: 1

   * - level and mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - top, functional
     - -28.5 ps (7 endpoints)
     - +22.6 ps
     - +224.4 ps
     - -8.9 ps (5)
   * - top, shift
     - +4874.4 ps
     - -1.6 ps (1)
     - +4933.8 ps
     - -8.7 ps (8)
   * - lane, functional
     - -13.9 ps (3)
     - -1.3 ps (5)
     - +174.2 ps
     - -29.4 ps (172)
   * - lane, shift
     - +872.6 ps
     - -49.1 ps (48)
     - +907.0 ps
     - -76.4 ps (52)

These slacks come from the handed-off views and are not the sign-off verdict. At the
top they differ from sign-off's by a few ps (the README gives sign-off's). The lane's
shift-mode hold misses lie on its outputs (``stat_block[12]`` first). The
reference register of the lane's shift SDC, as the read-back picks it, sits on the
fclk branch, which ``scan_clk`` reaches about 170 ps after the registers that drive
those outputs. Sign-off finds no output hold miss in the lane's shift mode. The
cause is OpenSTA's clock gate model: with ``scan_en`` held at 1 at its port, no rising
edge passes the lane's root gate, so about 6,600 of the lane's 7,153 registers are
untimed in shift mode and left out of the mean arrival, which sign-off counts. The
flow's shift-mode hold stage holds ``scan_en`` at the scan enable pins instead and
then finds sign-off's mean (record 15); a chip flow that reads the shift SDC in plain
OpenSTA must do the same.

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
