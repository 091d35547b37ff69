Top placement with the pipelined engine
=======================================

The top was placed again from the final lane (run 4) with the pipelined weight
datapath (commit ba19d8d, 4 threads, ``make place-top``). Synthesis gave 19,385
cells and 4,438 flops. The lane views came from the placed lane, so every figure
here is an estimate.

::

    clk_core mean arrival at the top's registers 400.2 ps, at the lanes' pins 0
    class            endpoints    WNS (ps)  TNS (ps)   failing  worst endpoint
    top-internal          8981        85.5       0.0         0  u_engine.u_datapath.den[21]_reg/D
    top-to-lane           1384       122.6       0.0         0  u_lane2/ctl_ifft_shift[8]
    lane-to-top            608       806.6       0.0         0  u_band7.store_addr[4]_reg/D
    input-to-top            43       294.7       0.0         0  u_cfg_decoder.cfg_ready_reg/D
    top-to-output           39       194.1       0.0         0  scan_out[50]
    input-to-lane          184      -553.0  -12481.5        49  u_lane7/scan_in[5]
    lane-to-output         224      -367.5   -1174.9         9  scan_out[42]

The engine's 24 failing paths of run 3 are gone, and every functional path meets.
What fails is the lanes' scan ports: the lanes' scan pins lie on their south edges
and the top's scan pins on the west edge, up to 650 um away, and with the 470 ps
functional-mode budget on test pins neither the inputs nor the outputs of the far
lanes can be met by wire. The fix is a pipeline register on each lane's scan inputs
in the band, an upper-layer route for the outputs, and placing the lane's scan pins
after stitching. It is left open for the next pass, so the top does not yet meet
the trial's -47 ps target.

Hold is worst at -172 ps, on lane outputs into the top's band registers, to be
repaired after the clock trees. The band is 12.9% used and the global-route estimate
shows no overflow.
