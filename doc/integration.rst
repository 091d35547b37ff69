Pochard-FDE integration notes
=============================

These notes are for the chip team that places ``fde_top``. Ports, registers and
protocols are in the interface note, and the budgets behind them in the plan.

Outline and pins
----------------

The block is a rectangle of 732.3 x 288.3 um (211,105 um2, about 5:2), fixed at RTL freeze. The ADC pins sit on the south
edge under each lane in lane order, lane 4's east of the PLL keep-out. ``clk_core``
enters on the south edge west of the keep-out. The demapper streams leave on the
north edge over their lanes, and the controller, reset and test pins are on the
west edge. The keep-out is 40 x 30 um on the south edge, x 366.2 to 406.2 um, and
holds no cell and no wire of the block on any layer. Signals route up to M7.

Every port has a buffer next to its pin. Each ADC pin, fclk included, has one
buffer of the same cell in a row by the pins, and the 17 nets of a lane are placed
and routed as a matched bundle. The chip-level route from the ADC pads to these pins
must itself be matched within the data-valid window (380 ps either side of each fclk
edge at the pins).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - notes
   * - ``clk_core``
     - ``clk_core``
     - 941 ps
     - from the PLL; insertion at most 590 ps to any register
   * - ``fclk0`` to ``fclk7``
     - ``adc<k>_fclk``
     - 2272 ps
     - forwarded by each ADC, DDR, asynchronous to clk_core and to each other
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - shift mode only

Two modes are constrained: ``func`` (``constraints/fde_top.func.sdc``, with
``test_mode`` and ``scan_en`` at 0) and ``shift`` (``constraints/fde_top.shift.sdc``,
both at 1). In shift mode ``scan_clk`` drives every register of the block through
the clock root's mux, and each lane's fclk branch takes its clk_core. Every
asynchronous crossing inside the block has a written reason in the SDC. None of them
reaches a port, so no chip-level exception is needed for the block's own crossings.

Port budgets are those of the specification: ADC data valid 380 ps before and after
each fclk edge at the pins (both edges, against the pin), 330 ps on ``sym*`` and
470 ps on ``cfg*``, ``sts*`` and the other functional pins, counted from the mean
clock arrival at the block's registers, and 3 ns each way in shift mode.

Reset
-----

``rst_n`` is asynchronous to assert and must stay low for at least 10 clk_core
cycles. Each clock domain leaves reset on its own clock, and the fclk domain of a
lane whose fclk is stopped enters reset at once and leaves it two fclk edges after
fclk starts. The configuration port accepts a request from the first cycle after
the release. Lanes come out of reset disabled, with their clocks gated.

Power
-----

The block carries VDD and VSS. The lanes have M5 straps, which the top joins with
M6 and M7 straps over the whole die. The chip grid must join the top's M7 straps
from above: the block's static IR-drop budget (2.0% at the top level and 1.0% inside
each lane, 3% together) assumes it is fed over those straps. The SRAMs draw about
216 mW (4 mW per 256x64, 2.5 mW per two-port macro), about 1.5 W/mm2 over the die.

Test
----

Each lane has six scan chains and the top four, 52 in all, on ``scan_in[51:0]`` and
``scan_out[51:0]``. Lane ``k``'s chains are ports ``6k`` to ``6k+5`` and the top's are
48 to 51. No chain is longer than 1,500 flops. Chains are stitched by location, with a
lockup latch wherever a chain changes clock branch, and reset synchronizers and the
first stage of every synchronizer stay off the chains. ``scan_en`` is also the test
enable of every clock gate.

Hand-off views
--------------

The lane's abstract (LEF) and its timing models are written from its own database,
one corner per session. The views in ``build/lane_views`` are written from the placed
lane and are estimates until the lane is routed. GDS, LEF, Liberty, netlist, SPEF and
SDC of the routed block are not produced yet (see the README's open items).
