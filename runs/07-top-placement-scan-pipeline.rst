Top placement with the scan pipeline
====================================

The top was placed on the lane of run 6 (``make place-top``, 4 threads) with a
register stage on every lane scan input and output (``scan_pipe``, 96 flops in
eight instances). Run 5 missed its functional-mode budget of 470 ps on the lanes'
scan ports by up to 553 ps, because the far lanes' scan pins sit up to 650 um from
the west-edge scan pins. The pipeline registers are set on the line from each west
pin to its lane pin, 30% of the way from the pin, and held there until detailed
placement. They stay off the top's own chains, since they are already stages of
the lanes' chains, and the scan shift check counts two more cycles for each lane
chain.

::

    clk_core ideal latency 400.7 ps at every sink, the lanes' pins included
    class            endpoints    WNS (ps)  TNS (ps)   failing  worst endpoint
    top-internal          8981       126.0       0.0         0  u_engine.u_datapath.den[22]_reg/D
    top-to-lane           1432       334.6       0.0         0  u_lane7/scan_in[5]
    lane-to-top            656       138.9       0.0         0  u_scan_pipe7.port_out[5]_reg/D
    input-to-top            91       176.4       0.0         0  u_scan_pipe7.lane_in[5]_reg/D
    top-to-output           87        26.7       0.0         0  scan_out[47]
    input-to-lane          136       168.2       0.0         0  u_lane3/adc_data[10]
    lane-to-output         176       334.3       0.0         0  sym3_valid

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 7
   * - die
     - 720.4 x 288.2 um
     - 732.3 x 288.3 um
   * - cells after synthesis
     - 19,385
     - 19,569
   * - worst class WNS (ps)
     - -553 (input-to-lane, scan)
     - +26.7 (top-to-output, scan_out[47])
   * - failing endpoints
     - 58
     - 0
   * - top-internal WNS (ps)
     - +85.5
     - +126.0
   * - worst hold before repair (ps)
     - -172
     - +13.8
   * - band utilization
     - 12.9%
     - 12.6%
   * - global-route overflow
     - 0
     - 0

The lane views are still those of the placed lane, so every figure here is an
estimate. The worst path is now the scan output of lane 7 from its pipeline
register to the west pin, with 26.7 ps to spare.
