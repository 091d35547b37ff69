Hand-off views and read-back
============================

The hand-off views were written from the routed databases of runs 12 and 13
(``make -j2 handoff handoff-readback`` at commit 4e392cb's flow, before the final
stage became a make variable) and read back once as chip integration would read
them. This is not the release: neither level is signed off, and ``signoff run
--release`` was not run.

Each view took a session of its own: the abstracts about 30 s, each Liberty model
100 to 180 s. The read-back found the abstracts and models in agreement, pin for
pin, and both GDS inside their outlines::

    fde_lane abstract: CLASS BLOCK, 79.812 x 236.250 um, 327 signal pins on M5, VSS on M5 (31 shapes), VDD on M5 (31 shapes)
    fde_top abstract: CLASS BLOCK, 732.324 x 288.266 um, 499 signal pins on M4 M5, VSS on M7 (135 shapes), VDD on M7 (135 shapes)
    fde_top abstract: keep-out 366.162 0 406.162 30.000 um open on every layer
    fde_top model ss in OpenROAD: cell fde_top, 501 pins, the abstract's pins exactly (VDD VSS as plain pins)
    fde_top gds: top cell fde_top, 174 cells, bounding box 0.000 0.000 732.324 288.266 um inside the outline 732.324 x 288.266 um

The netlist, SPEF and SDC of each level, timed in OpenSTA, set beside sign-off:

.. list-table::
   :header-rows: 1

   * - level, mode, check
     - read-back
     - sign-off
   * - lane, func, setup at SS
     - -4.1 ps at ce_data[31], 4 endpoints
     - -4.3 ps at ce_data[31], 4 endpoints in all
   * - lane, func, hold at FF
     - -17.6 ps, 140 endpoints
     - -25.1 ps, 137 endpoints
   * - lane, shift, hold at FF
     - -78.5 ps at stat_sample_count[10], 52 endpoints
     - -34.5 ps at a scan input, 5 endpoints
   * - top, func, setup at SS
     - -25.8 ps at u_scan_pipe7.lane_in[3]_reg/D, 2 endpoints
     - -26.1 ps, same endpoints
   * - top, func, hold at FF
     - -7.9 ps at u_engine.prbs[5]_reg/SI, 4 endpoints
     - -5.6 ps, 5 endpoints
   * - top, shift, hold at FF
     - -22.4 ps at u_scan_pipe4.lane_in[5]_reg/D, 31 endpoints
     - -16.1 ps, 15 endpoints

Setup agrees within 0.3 ps. Hold differs by up to 8 ps in functional mode, because
the read-back reads the SDC's mean clock arrival in its own session, and the
reference register it picks differs from sign-off's. The lane's shift-mode output
hold differs most: the read-back's reference register for scan_clk sits on the
fclk branch, about 170 ps after the registers that drive those outputs. Which
reference the chip's timing should take for the shift-mode outputs is left open,
and the integration note says so.
