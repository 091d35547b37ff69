Hold buffer release in the ECO (runs 65 to 68)
==============================================

Record 30 left the lane's setup, output setup and signal slew failing on port
paths after its ECO stage, and one short at the supply stacks near its south
edge. This record finds their common cause on run 63's databases, changes the
ECO stage, and runs it again on run 63's routed lane (run 65) with the top's
ECO and both sign-offs after it (run 66). Runs 67 and 68 are the lane's ECO of
later commits. No RTL, constraint or earlier stage changes.

Commits since record 30:

- 1d12ad3: the ECO stage releases hold buffers that keep ample hold slack and
  moves far port buffers to their pins, before its repairs
  (``eco_hold_release``, ``eco_port_buffer_reach`` in the lane's settings).
- 2bb4af0: a released buffer leaves its nets and stays in place, unconnected,
  until the full route is done; nets changed from the release on take their
  parasitics from placement.
- 23cd4a9: the placer reads the database again before fill; the lane's ECO repairs
  hold to 30 ps and slew and load with a 20% margin.
- cdc8884: the port buffer move is taken out.
- 5d0cdd2: the lane's ECO hold margin is taken out.

The cause on run 63's lane
--------------------------

Read on run 63's ``6_final`` and ``7_eco`` databases and their parasitics with
OpenROAD (both corners loaded, as the ECO stage loads them).

- The failing port paths are short on the die and long in wire. ``input5030``
  stands 12.6 um east of its port ``ctl_ce_block[11]`` and 11 um from its
  register; its net had 34.0 um of wire after the route stage and 86.3 um after
  the ECO's full reroute (8.9 fF and 24.9 fF). The QN net of ``wt_data_q[1]_reg``
  went from 41.4 to 71.7 um (16.6 and 24.6 fF), which made the 443.3 ps slew,
  and the net from the ``ce_data[3]`` register's inverter from 13.9 to 20.0 fF.
  ``output5244`` stood 23.6 um east of its port ``ce_data[3]``, with that
  inverter beside the port.
- In 5 x 3 um bins, the cells at x 45 to 75 um, y 3 to 9 um fill 83 to 101% of
  the rows, while x 10 to 45 um at the same height holds 7 to 80%. In x 55 to 80 um, y 0 to 12 um stand 257 registers,
  138 port buffers and 679 hold buffers (49.5 um2 of 189 um2 of cells).
- The hold buffers there come from the global route stage, whose estimate
  puts the port chains' registers well ahead of the registers they feed (see
  the settings). On the extracted route the paths keep far more hold slack
  than the repair left them: ``hold6726``, ahead of ``input5030``, carries a
  path with +69.7 ps of hold slack at FF, and the buffers on the
  ``wt_data_q[1]`` QN net one with +132.2 ps.
- The ECO's full global route had 162 overflowing edges; all 127 tiles of its
  congestion report lie at x 50 to 73 um, y 0 to 11 um (capacity 11 to 15, usage
  one or two over). The global route stage had none.

Changes to the ECO stage
------------------------

- Hold buffer release (``eco_hold_release``, 60 ps at the lane). After the clock
  pass, on the extracted wires, each buffer named by the hold repair whose paths
  all end on register D pins and keep more than 60 ps of hold slack at FF is taken
  out of its net, the fullest first, each judged again after the ones before it.
  The shift mode samples no D pin of a scan flop, so scan inputs, outputs and macro
  pins keep their buffers. The hold repair after it puts back what the changed
  paths need. The released cells and their output nets stay in the database,
  unconnected, until the full route is done, and are deleted before fill.
- Port buffer moves (``eco_port_buffer_reach``, 8 um), in run 65 only and
  taken out after it (see below).
- From run 67 on, the placer reads the database again before fill, and the lane's
  ECO repairs slew and load with a 20% margin (``eco_slew_margin``). Run 67 alone
  repaired hold to 30 ps at FF (``eco_hold_margin``).

Run 65: the lane's ECO on run 63's routed lane
----------------------------------------------

``make signoff`` in a clean clone of 1d12ad3 whose ``build/`` held a copy of run
63's databases up to ``6_final`` at both levels, with their dates brought after
the clone's files, so that make ran the lane's ECO stage and everything after it;
no input of an earlier stage had changed in content. The first start stopped in
the setup repair on a segmentation fault in the router's pin access update of
changed cells (``FlexPA::updateDirtyInsts``), reached from the global route's
parasitics update, with the released buffers already deleted after the clock
pass's detailed route. 2bb4af0 leaves them unconnected until the route is done and
takes the changed nets' parasitics from placement; ``git pull`` in the clone and
``make signoff`` again ran the lane's ECO stage from its start (3,380 s, 8
threads).

- The clock pass moved the same 7 late port leaves one level up as in run 63, and
  its route of 2 nets left 3 violations.
- 139 hold buffers were released (146 when tried on ``6_final`` without the clock
  pass), and 203 port buffers were moved.
- The repairs resized 20 cells (setup -86.9 ps to +10.7 ps at SS on their own
  estimate) and put in 190 hold buffers (139 endpoints, -15.3 ps to +10.1 ps at
  FF).
- The full global route ended with no overflow (run 63's ECO: 162 overflowing
  edges), and 303,844 um of wire (310,704 um).
- The full detailed route took 27 minutes (run 63: about 60): 12,423 violations
  after its first iteration, 3 from its tenth on, the same three M3 spacings of
  run 63 against the supply via stacks at x 66.5 and 66.8 um, y 8.1 to 9.4 um
  (``net6055`` against VDD, ``_01819_`` twice against VSS), without run 63's short.

The ECO's own timing on the rerouted and extracted lane:

.. list-table::
   :header-rows: 1

   * -
     - 6_final
     - run 63's 7_eco
     - run 65's 7_eco
   * - setup SS (ps)
     - -86.8
     - -100.7
     - +8.8
   * - hold FF (ps)
     - -22.7
     - +3.3
     - -11.3 (3 endpoints)
   * - setup misses
     - 13
     - 6
     - 0

The moved port buffers did not come nearer their pins on the whole: of the 204
ports whose cells stood more than 8 um from the pin on ``6_final``, 50 came more
than 1 um closer and 71 went more than 1 um further, and their mean reach grew
from 13.0 to 13.3 um. The rows at the pins are full, and legalisation put many of
the moved buffers on the nearest free sites elsewhere. cdc8884 takes the move out.

Sign-off of the lane, run 65
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/signoff.sh lane`` (929 s): SIGNOFF FAIL with 23 passed.

- Setup passes (+8.8 ps at SS), and so does output setup.
- The routing check passes: the router's three spacing markers are not shorts,
  and its pending rows of run 63 are to be removed.
- Hold fails: -11.3 ps at FF on ``ce_block_q[3]_reg`` to
  ``u_weighting.u_control.ce_target[3]_reg/D`` (3 endpoints) and -1.5 ps at TT on
  ``wt_data[3]`` to ``wt_data_q[3]_reg/D``, where the moved ``input5174`` stands
  beside the port and the register (3.0 fF and 1.8 fF of wire). The ECO's hold
  repair reached +10.1 ps at FF on its estimate; the reroute took 21.4 ps.
- Signal slew: 4 pins at up to 333.6 ps at SS against 320 ps (``hold7180/A``,
  ``hold7362/A``), against 15 pins at 443.3 ps in run 63.
- LVS fails on four n-well islands without a tap at x 73.5 to 75.5 um, y 4.1 to
  6.2 um: fill had left the released buffers' sites empty, since the placer still
  held the cells of its last legalisation. On run 65's database a deleted
  buffer's site was filled after a legalisation with every cell locked, and not
  without it; 23cd4a9 does that before fill.

Check with this record's pending rows: ``signoff run signoff/fde_lane.toml -D
stage=7_eco --only slack,electrical,lvs`` with its own ``--out`` on run 65's
databases reads OPEN for all three. The top's rows were not run again with them.

Run 66: the top on run 65's lane
--------------------------------

The same ``make signoff``: the lane's final views (about 2 minutes a corner), the
top's ECO (2,656 s) and both sign-offs and the own checks.

- The top's ECO put in 233 hold buffers where 3 endpoints missed hold (-6.3 ps at FF
  on ``6_final``). Its first routing round stopped on DRT-1231 at
  ``scan_enable_0_175``, and its rounds left 85 violations of the router's own
  check in the south band. Its own timing after the reroute: setup +15.5 ps at SS,
  hold -0.2 ps at FF (1 endpoint).
- Sign-off (``scripts/signoff.sh top``): SIGNOFF FAIL with 25 passed, on LVS alone:
  32 n-well islands without a tap, four in each lane at the sites of run 65's
  released buffers. Slack passes in both modes at every corner: setup +16.0 ps at
  SS, hold +0.1 ps at FF. Electrical, routing, the bench, gate-level simulation,
  equivalence, crossings, power and IR pass. DRC stays on its 'tool:' row (3,602
  M4.W.3 and 72 M4.S.2 markers, all on the lanes' SRAM pins by ``make
  drc-black-boxes``), and the level check follows the lane.
- Own checks: four-state reset, scan shift of all 52 chains, floorplan, Vt (0.7% SLVT
  in the lane, 0.0% at the top) and scan targets and ``make drc-black-boxes`` pass,
  each with its bad-input run.
- Clock table: item 4 passes in all lanes (212.5 ps, 43.4 ps and 9.4 ps at SS); R10
  passes (1.7 ps at SS, 40.5 ps at FF); item 5 fails, with insertion 693.6 ps at SS
  (lane 6) and skew across partitions 135.4 ps at SS and 130.5 ps at FF.
- Flat timing: setup passes (+2.4 ps at SS); hold fails at FF by 11.3 ps (-91.6 ps
  in all), the lane's own ``ce_target[3]`` miss in each lane; shift mode passes
  (hold +8.3 ps at FF).

The hand-off views and their read-back were being written when this record was
written, and are not reported here.

Run 67: a hold margin of the lane's ECO
---------------------------------------

The lane's ECO of cdc8884 (no port buffer moves, fill after a fresh
legalisation, slew and load repaired with a 20% margin, hold repaired to 30 ps)
on a copy of run 63's databases up to ``6_final``, as ``make eco-lane``. The
release took the same 139 buffers as run 65. The slew repair mended 16 nets with
3 buffers. The hold repair found 5,825 endpoints under 30 ps at FF and put in
5,474 buffers (+4.5% of area), and the full global route then ended with 1,654
overflowing edges and 339,179 um of wire. The run was stopped in its detailed
route, and 5d0cdd2 takes the hold margin out.

Run 68: the lane's ECO of the head flow
---------------------------------------

The lane's ECO of 5d0cdd2 (release, no moves, fill after a fresh legalisation,
slew and load with a 20% margin, hold to 10 ps as before) in the same way as run 67,
started at 01:04 UTC while the top's sign-off of run 66 ran. Its clock pass stood
at 9 violations in its 8th iteration (run 65's ended with 3 from the same start)
when the kernel stopped it for want of memory (21.3 GB resident), at 01:28 UTC. It
was not started again in this session, so the head flow is not laid out.

Against runs 45 and 46
----------------------

Passing now and missed or failed there: the lane's setup (-2.6 ps then, +8.8 ps
now), the top's setup (-0.4 ps then) and flat setup (-31.0 ps then). Passing in
both: the lane's output setup, port skew, clock slew and routing, the top's hold.
Failing now and passing there: the lane's hold (+7.6 ps then, -11.3 ps at FF now),
flat hold (+5.2 ps then), the lane's signal slew, and LVS at both levels (the n-well
islands). Item 5 misses by 693.6 ps against 701.3 ps then.

Open
----

- The lane's hold misses after the ECO's full reroute (run 65). A repair after the
  route for the few endpoints left, or a margin on the port registers' paths alone,
  is the next step; a margin for the whole lane (run 67) is not.
- The head flow's fill and slew margin are not laid out at both levels (run 68 was
  stopped for want of memory).
- The lane's ECO route leaves three M3 spacing markers of the router at the supply
  stacks at x 66.5 and 66.8 um (runs 63 and 65); sign-off's routing check passes.
- The route stage's round over the violations' neighbourhood still makes them more
  (3 to 43 in run 63), and runs 65 to 68 reuse that routed database.
- The top's ECO rounds leave 85 violations of the router's own check.
