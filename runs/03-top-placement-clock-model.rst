Top placement and the lanes' clock arrival
==========================================

The top was placed on its 720.4 x 288.2 um die with the lanes' placed views (abstract
and SS, TT and FF models written from the 19:29 lane database, each in a session of
its own with a tree built only in that session) and the RTL of commit ad8d66c, 4
threads.

The first top placement read -600 ps at SS with ideal clocks. Its worst paths ran
between the lanes' ports and the west-edge scan pins, and their figures held about
400 ps of the lanes' own clock insertion, which the lane models carry in every arc
while the top's registers had none:

::

    u_lane7/scan_out[2] -> scan_out[44]        slack -599.9

The plan balances the top's registers and CE stores to the lanes' mean arrival
(review R10), so the placement stage now gives the top's own clock pins an ideal
latency equal to that arrival, read from the lane view's report (401.1 ps at SS),
and the lanes' clock pins none. The committed SDC is unchanged, since sign-off reads
it with a built tree. The top's chains were also reordered to start and end within
100 um of their west-edge ports.

.. list-table::
   :header-rows: 1

   * - path class
     - endpoints
     - worst slack (ps)
     - failing
   * - top-internal
     - 8,843
     - -155.0
     - 24 (engine, ``inner_im`` to ``den``)
   * - top to lane
     - 1,384
     - +149.2
     - 0
   * - lane to top
     - 608
     - +783.1
     - 0
   * - inputs to top
     - 43
     - +278.7
     - 0
   * - top to outputs
     - 39
     - +170.4
     - 0
   * - inputs to lane
     - 184
     - -1,599.4
     - 56
   * - lane to outputs
     - 208
     - -939.9
     - 14

The 24 engine failures belong to the datapath before its pipelining (commit
f50f44a, which synthesizes alone with no failing stage). The two failing port classes
are scan paths. Those through chain 0 of each lane, which holds the lane's fclk flops,
were timed as unrelated clk_core and fclk paths; the SDCs now bound them as
crossings. The others are real: a lane's scan ports sit 650 um from the west pins
for lane 7, and with the 470 ps port budget the input side fails even for lane 0
(-45 ps) and the output side for lanes 6 and 7 (-4 and -57 ps). An estimate with M7
wires still leaves the inputs failing. The fix needs a pipeline register on each
lane's scan inputs in the band and an upper-layer route for the outputs, which is
left for the next pass.

Hold (776 endpoints, worst -185.6 ps) is lane outputs into top registers, to be
repaired in the lanes after their clock tree. Utilization of the band is 12.9%, and
the global-route estimate shows no overflow.

Not run: ``make place-top`` as committed (it needs the stitch hook for the top's
chain order), clock trees, routing.
