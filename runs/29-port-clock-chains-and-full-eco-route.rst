Port clock chains, a repeatable clock-tree stage and a full ECO route (run 62)
==============================================================================

Runs 60 and 61 signed both levels off as routed, because the lane's ECO stage did
not finish. This record measures why the lane's port registers left the window and
why the ECO's route did not converge, mends the flow, and lays the RTL of db30fe7
out again (run 62, the lane). No RTL or constraint changes.

Commits since record 28:

- a60fe44: the interface note gives the edge by which ``sym<k>_valid`` falls after
  a lane reset, disable or restart write (issue of its own).
- e34f24e and 6de2102: the lane's port clock chains have 8 and 11 stages (6 and 9
  before). The lane's ECO routes every signal net again in its repair pass
  (``eco_full_route``).
- 42b4526: the top is laid out up to fill on the routed lane's views and its ECO,
  sign-off and hand-off read those of the lane's final stage, so that the top is
  laid out while the lane's ECO runs.
- b597a84: the clock tree stage sorts the port registers by name.
- 230b7dd and d6b818d: a second repair pass at global routing, tried and taken out.
- 3757520, 436167f and be37a69: the shift-mode stage and the lane's ECO repair
  without an incremental global route, and the ECO's incremental routes allow
  overflowing edges.

Port registers on the estimate and on the routed wires
------------------------------------------------------

The port registers' clock offsets from the lane's mean, by leaf, on the global-route
estimate of each run's ``6_2_grt`` database and on the extracted ``6_final``
database (``clock_arrival::measure``, as the SDC and the ECO take the mean), at SS:

.. list-table::
   :header-rows: 1

   * - leaves
     - run 58, estimate
     - run 58, extracted
     - run 60, estimate
     - run 60, extracted
   * - gated chain (9 leaves)
     - -66.5 to -80.1
     - -40.9 to -55.7
     - -72.7 to -80.3
     - -48.7 to -55.1
   * - ungated chain (2 leaves)
     - -80.7 to -84.2
     - -52.4 to -55.3
     - -101.0 to -102.8
     - -60.3 to -62.1
   * - ungated tree, output registers (6 and 7 leaves)
     - +15.1 to +19.9
     - +41.3 to +46.4
     - +5.8 to +14.4
     - +41.1 to +50.1
   * - lane mean (ps)
     - 300.3
     - 266.5
     - 302.8
     - 258.6

Both chains are cells and short wires, and they extract as estimated. The mean
does not: the estimate puts it 34 to 44 ps later at SS (21.5 to 27.1 ps at FF),
so the port registers look 25 to 40 ps further ahead, and the output registers on
the tree 30 to 35 ps less late, than they are once routed. A path through run 60's
root gate shows where: the gate's output net is estimated at 32.3 fF and extracted
at 20.6 fF, so the gate took 48.8 ps against 36.6 ps and its 113 um wire to the
tree's root buffer 71.5 ps against 54.5 ps, and each later tree net is estimated
30 to 60% heavier. Sign-off's window is 47.05 ps either side of the mean.

On the routed wires each stage of the gated chain added 18.8 ps at SS (11.3 ps at FF)
and each of the ungated chain 14.6 ps (9.2 ps), from the ECO's own measurement in
run 60. With 7 and 10 stages (run 58) the chains' registers stood 40.9 to 55.7 ps
ahead; with 6 and 9 (run 60) 48.7 to 62.1 ps. The change of db30fe7 had the wrong
sign: a shorter chain clocks its registers earlier. With 8 and 11 stages the same
figures give 11 to 41 ps ahead, inside the window without the ECO's delay.

The late output registers on the ungated tree are not on any chain. Their leaves
stood 41 to 50 ps after the mean in runs 58 and 60, beyond the ECO's late threshold
of 32 ps, and the ECO's clock pass moves such a leaf one level up (21.7 ps earlier at
SS). ``port_clock_levels_ungated`` applies only to input port registers off the
chains, and there are none (all 173 take a chain, ``6_1_cts.log``), so it stays at
8; e34f24e had set it to 9, and 6de2102 set it back. The stage reads the value only
for a register off the chains.

A clock tree stage that did not repeat
--------------------------------------

Four runs of the clock tree stage on run 62's first placement gave three different
legalisations after the port leaves (total displacement 1,231.6, 1,231.7 and twice
1,231.8 um, and 191 or 193 hold buffers). The tree itself, before the port leaves,
came out the same in two runs. The difference came from ``lsort -unique`` on the
port registers' database objects, which sorts them by their addresses; those change
from session to session, and the order decides which registers share a port leaf.
From b597a84 the stage sorts the registers by name and a leaf's registers by x and
then name, and three runs then gave the same database. Three runs of the placement
stage gave the same database, and two of the global route stage the same log and
reports.

Global routing and the shift-mode stage
---------------------------------------

With the repeatable tree, run 62's global route stage reached +0.1 ps in its setup
repair and left hold at +5.9 ps, and its report after the incremental route read
-137.4 ps on port paths (``ce_addr[6]_reg`` to its port, ``ctl_ce_block[11]`` to its
register), whose nets detoured at the south edge; the incremental route ended with
congestion (GRT-0115). A second repair pass on those routes (230b7dd) spent
13 minutes in repair_design's incremental maze route of its first nets
(``updateDirtyRoutes``) without finishing, and was taken out again (d6b818d).

The shift-mode stage's fresh global route kept 36 overflowing edges, and its hold
repair inside an incremental route stopped on GRT-0232 after 22 minutes. From
3757520 the stage repairs without the incremental route and routes the design
globally again afterwards: 63 cells, +9.7 ps at FF on the estimate, 38 overflowing
edges left to detailed routing, 400 s. The lane's ECO repairs the same way in its
full-route mode (436167f), since the incremental route gave it no wires for the
changed nets either.

Run 62: the lane through detailed routing
-----------------------------------------

``make final-lane eco-lane`` ran on a clean clone, last started at 10:37 UTC on
d6b818d and moved forward to 3757520 for the shift-mode stage (each later commit
changes the ECO stage or documents only). Synthesis 58 s, floorplan to scan 59 s,
placement 212 s, clock tree 76 s, global route 396 s, shift-mode hold 400 s. The
global route stage's report (estimate, SS)::

    Design area 10151 um^2 58% utilization.
    wns max -137.40
    worst slack min 5.88

The port registers on the estimate of the first attempt's shift-mode database,
routed globally afresh (the same chains, before b597a84): gated chain -45.5 to -54.5
ps, ungated chain -73.7 to -75.7 ps, output registers on the ungated tree +4.3 to
+10.7 ps. With run 60's bias the gated ones would extract at about -20 to -29 ps and
the ungated ones at about -33 to -35 ps, inside the window, and the output registers
at about +37 to +47 ps, for the ECO's clock pass.

Detailed routing started at 11:25 and went from 13,149 violations at the 0th
iteration to 3 at the 16th and 2 (M3 spacing) at about the 29th, and then stayed at
2 through its stubborn-tile iterations. The iterations took 1 to 5 minutes each up to
the 52nd; the 53rd had stood at 40% for more than 25 minutes at 13:42, when this
record was written. The stage writes its database only at its end, so run 62 has no
routed lane, and the lane's ECO, the top on its views and sign-off did not
run in this session. Run 60's route had reached 0 at its 32nd iteration.

What follows from this record: the flow of be37a69 is not yet proven by a layout.
The next ``make signoff`` needs a detailed route stage that ends in bounded time,
for example one that stops at a set iteration and routes the nets of the violations
left again from their guides, as the ECO's rounds do, and it should check the
predicted port offsets above on the routed lane.
