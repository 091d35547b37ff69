Lane flow of record 17 from synthesis (run 23)
==============================================

Run 23 builds the lane from synthesis with the whole flow of record 17 (root gate at
the clk_core pin, a chain of its own for the gated south-half port registers, the
ungated port registers eight levels up, hold repaired to 20 ps in two passes, setup
to 30 ps), at 8 threads on a fresh clone with an empty build folder. Run 22 took
the same flow from run 20's placement and was stopped in detailed routing, so this
is the first run of the flow as a whole.

Global route stopped on one overflowing edge
--------------------------------------------

The first attempt (commit 976df20) stopped in the incremental global route after
the repairs::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: route.tcl, 58 GRT-0232

Its first route had ended with one overflowing edge at the lane's south edge, among
the port nets of the lane control::

    violation type: Horizontal congestion
        srcs: net:_01823_ ... net:ctl_ce_block[6] net:ctl_ce_block[7] ... net:stat_events[2]
        comment: capacity:17 usage:18 overflow:1
        bbox = (71.8200, 0.0000) - (72.3900, 0.5700) on Layer -

The repairs' buffers (hold at 20 ps in two passes since record 17) add to the same
crowded rows. The log of the failing route was overwritten by the second attempt,
so its overflow count after the repairs is not known. Detailed routing clears a few
overflowing edges, and the shift stage already routes that way, so the incremental
route now keeps them too (commit 98b1dc7). The second attempt went on from the
saved clock-tree database.

Results by stage
----------------

=======================  ===========  ==================================================
stage                    time         result
=======================  ===========  ==================================================
synthesis                40 s
floorplan, grid, scan    46 s
placement                156 s        WNS 0, hold +3.8 ps (ideal clocks), 353 port cells fixed at their pins
clock tree               54 s         WNS 0, hold +20.4 ps, 144 registers on the port chain
global route             542 s        WNS -74.9 ps (estimate), hold +14.5 ps
shift-mode hold          459 s        FF shift hold -55.5 to +15.7 ps, 83 cells
detailed route           see below
=======================  ===========  ==================================================

The global-route estimate misses setup on the weight bus inputs only::

    wt_addr[3] (in)                  20.5 fF   989.3
    input4918/Y (BUFx2_ASAP7_75t_R)  18.5 fF  1100.3
    wt_addr_q[3]_reg/D                         1137.3   arrival
    clock network delay (propagated)  214.7              capture, against 332.1 at the mean
                                                -74.9   slack (VIOLATED)

Two things add up there. The port nets read 18 to 21 fF on the estimate, as in runs
15, 17, 20 and 22, where run 20's -18.5 ps on the same inputs passed at sign-off.
And the port registers on the chain are clocked 117 ps ahead of the lane's mean at
SS on the estimate, where the plan budgets about 40 ps. The estimate puts the gated
tree's long wires later than extraction does (record 17), so part of that lead is
the estimate's. Only an extracted run can say how much, and this one has none yet.

Detailed routing came down to one violation in its 17th iteration and kept it
into the 53rd, at about 4.5 minutes an iteration until then. The 53rd had run
for over 40 minutes without ending when the run was stopped (the limit is 64), so
the router no longer converges on that violation.

Not done
--------

- The final stage, the lane's views and the lane's sign-off did not run, so run 23
  has no extracted timing and no verdict. The lane of record stays run 15.
- The remaining router violation was not read.
- The top was not built on this lane.
