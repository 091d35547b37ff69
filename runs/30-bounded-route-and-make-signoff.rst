Bounded detailed route, ECO legalisation and make signoff (run 63)
=================================================================

Record 29 left the lane's detailed route without a bound and the changed flow
without a layout. This record bounds the route stages, lays the RTL of db30fe7
out once more with the flow of record 29 (run 63, both levels), and signs both
levels off. No RTL or constraint changes.

Commits since record 29:

- 1890195: the lane's detailed route stops at its 20th iteration and routes again,
  for 10 iterations, the nets of the violations left with every net whose guide
  comes within 0.5 um of one (``flow/reroute.tcl``, shared with the ECO stage).
  The ECO's clock pass routes for 10 iterations.
- c61d5f4: the ECO's full route runs 42 iterations in one round.
- 790672f: the ECO legalises FIRM cells that a repair resized, and with
  ``eco_full_route`` its clock pass routes in one round.
- The settings comment on the full route's bound follows c61d5f4 (comment only).

Run 63
------

``make signoff`` on a clean clone of 1890195 with an empty ``build/``, started
2026-12-25 14:28:21 UTC, 8 threads at the lane and 4 (8 in detailed routing) at
the top. The run was stopped twice at the lane's ECO stage, and each time the
ECO script alone was changed (c61d5f4 and 790672f), pulled into the clone, and
``make signoff`` started again. Make then ran the ECO stage again and carried on
from the top's stages already built; no other stage's inputs had changed.

Stage times at the lane: synthesis 42 s, floorplan 7 s, supplies 32 s, scan 8 s,
placement 162 s, clock tree 58 s, global route 326 s, shift-mode repair 376 s,
detailed route 4,176 s (of which about 22 minutes for the round).

The stages up to the shift-mode repair repeat run 62: the placement database is
byte for byte the same, and the reports of the global route and shift-mode
stages are the same (global route -137.4 ps at SS on the estimate, hold +5.88 ps;
shift-mode hold at FF +9.72 ps after 63 cells).

Detailed route of the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

The route came to 3 violations by its 20th iteration, as run 62 did by its 16th:
M3 spacing between signal wires and the M3 landings of the supply via stacks
(VIA23 and VIA34 under each M5 strap, every 0.54 um along it), at (72.0, 6.2),
(61.4, 7.8) and (66.5, 8.1) um, 6 to 8 um from the lane's south edge. Run 55's
three ECO violations lay at x 64 to 67 um, y 8 to 9.5 um, and the one left by
run 60's clock pass at (69.2, 9.7) um, against the same stacks.

The round over their neighbourhood took 302 nets. Its first iteration stood at
1,503 violations and its eleventh at 43 (22 on M3, 13 on M2, 6 on M4, 2 on V3:
19 end-of-line keep-outs, 12 metal spacings, 6 shorts, 4 end-of-line spacings,
2 cut spacings). The router starts its schedule again for the nets that it is
given, so a round of 11 iterations does not reach the state that the first route
reached in 20. The route stage's database holds those 43 violations; the ECO
stage routes every signal net again and does not keep them.

Port registers on the routed lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Offsets from the lane's mean clock arrival on the extracted ``6_final`` database
(``clock_arrival::measure``), in ps:

.. list-table::
   :header-rows: 1

   * - leaves
     - SS
     - FF
     - record 29's forecast at SS
   * - gated chain (9 leaves, 8 stages)
     - -16.7 to -23.5
     - -21.6 to -27.5
     - -20 to -29
   * - ungated chain (2 leaves, 11 stages)
     - -24.7 to -27.2
     - -18.8 to -20.8
     - -33 to -35
   * - ungated tree, output registers (7 leaves)
     - +47.4 to +57.0
     - +32.8 to +41.7
     - (no forecast)

Both chains are inside the 47.05 ps window. The ECO's clock pass moved the seven
late leaves of the ungated tree one level up (21.3 ps earlier at SS, 11.4 ps at FF),
to +25.7 to +34.5 ps at SS by its own figures.

ECO stage of the lane
~~~~~~~~~~~~~~~~~~~~~

Before the ECO, on the extracted route: setup -86.8 ps at SS (13 endpoints), hold
-22.7 ps at FF (70 endpoints). After the clock pass: setup -86.9 ps, hold -14.7 ps
at FF (52 endpoints).

The first start stopped on DPL-0033: the setup repair had grown ``_46249_``, a FIRM
port path inverter, from INVx1 to INVx2 in place, and the legaliser keeps FIRM
cells where they are, so the check found it over the hold buffer ``hold5924``. Its
clock pass had also taken a round over the neighbourhood of its 3 violations,
which rerouted 175 nets in 20 minutes and left 17. 790672f mends both.

The second start made 206 cell changes, among them 165 hold buffers and 25
resized cells. The full global route of the repair pass ended with 162 overflowing
edges (GRT-0115), against 38 after the shift-mode stage; the clock nets kept their
detailed wires through it. The full detailed route went from 13,845 violations
after its first iteration to 35 at its 20th, where the route stage had 3, and to 4
at its 42nd, in about 60 minutes:

- M3 spacing of VDD and ``net6055`` at (66.8, 9.4) um,
- M3 spacing of ``_01819_`` and VSS at (66.5, 8.1) and (66.5, 8.6) um,
- an M3 short of ``net5033`` and VSS at (66.3, 8.6) um,

all at the M3 landings of the supply via stacks on the VSS and VDD straps at
x 66.33 and 66.62 um. The cell rows there, 7.5 to 10 um from the south edge, hold
6 input port buffers (``input5034``, ``input5038``, ``input5149``, ``input5153``,
``input5195``, ``input5196``), an output buffer, 10 hold buffers and the
``ce_target`` port registers of the weighting's control, whose pins the router
reaches between the stacks. The ECO's own timing on the rerouted and extracted
lane:

.. list-table::
   :header-rows: 1

   * -
     - 6_final
     - 7_eco
   * - setup SS (ps)
     - -86.8
     - -100.7
   * - hold SS (ps)
     - -4.9
     - +10.6
   * - setup FF (ps)
     - +120.5
     - +83.9
   * - hold FF (ps)
     - -22.7
     - +3.3
   * - setup misses
     - 13
     - 6
   * - hold misses
     - 70
     - 0

Port registers about the mean after the reroute: -32.0 to +28.6 ps at SS, -30.8 to
+21.5 ps at FF.

Sign-off of the lane
~~~~~~~~~~~~~~~~~~~~

``scripts/signoff.sh lane`` on the ECO's database (``FINAL_STAGE=7_eco``), 915 s:
SIGNOFF FAIL with 22 passed. Against run 60, and against runs 45 and 46, the
layout before the RTL changes of records 27 and 28:

.. list-table::
   :header-rows: 1

   * - item
     - runs 45 and 46
     - run 60
     - run 63
   * - setup at SS
     - -2.6 ps
     - -134.8 ps
     - -100.1 ps (5 endpoints, ``ctl_ce_block[11]`` to ``ce_block_q[11]_reg/D``)
   * - output setup at SS
     - met
     - -104.6 ps
     - -29.6 ps (2 of 126, ``ce_data[3]``)
   * - hold, functional mode
     - +7.6 ps at FF
     - -30.0 ps at FF
     - +2.9 ps at FF, +5.2 ps at TT, +10.3 ps at SS
   * - hold, shift mode
     - met
     - -30.0 ps at FF
     - +8.6 ps at FF
   * - port skew, ``clk_core``
     - 39.9 ps
     - 62.1 ps at SS
     - 32.0 ps at SS, 29.2 ps at TT, 30.8 ps at FF
   * - clock slew at TT
     - met
     - 66.1 ps
     - 58.0 ps
   * - signal slew at SS
     - met
     - 450.9 ps (15 pins)
     - 443.3 ps (15 pins)
   * - routing and LVS
     - met
     - met
     - 1 short, VSS and ``net5033``

Hold, port skew and clock slew pass again, and their pending rows are removed.
Setup, output setup and signal slew still fail, by less than in run 60 but by far
more than in runs 45 and 46. The routing and LVS checks, which runs 45, 46 and 60
passed, fail on the router's short. DRC (the kit's deck), the bench, gate-level
simulation, equivalence, crossings, power and IR pass.

- The setup misses are input port paths. The ECO's hold repair put ``hold6726``
  ahead of ``input5030``, which drives a 24.9 fF wire to ``ce_block_q[11]_reg`` at
  209 ps of slew. The repair timed the lane on the route before its full reroute.
- The output setup misses are ``ce_data[3]`` and one more: the register's QN and an
  INVx1 drive a 20.0 fF wire to the output buffer at 263 ps of slew.
- The slew misses are the QN pins of the SDFHx1 port registers ``wt_data_q[1]``,
  ``kp_q[3]`` and ``slice_unit_q[0]``, ``[3]`` and ``[7]``, which drive wires of
  about 10 um to hold and placement buffers.

Check with this commit's pending rows: ``signoff run signoff/fde_lane.toml -D
stage=7_eco --only slack,clocks,electrical,routing,lvs`` with its own ``--out`` on run
63's databases reads OPEN for slack, electrical, routing and LVS, and passes clocks.

Top (run 64)
~~~~~~~~~~~~

The top was laid out up to fill on the routed lane's views while the lane's ECO ran
(detailed route 1,202 s, 0 violations at its end), and its ECO read the final views
(2,437 s). The ECO's repairs put in 226 hold buffers for 2 endpoints at -5.4 ps at FF
in its own timing. Its routing rounds: the first stopped on DRT-1231 at
``scan_enable_0_175``, the second left 87 violations and the third the same 87, all
in the south band at y 22 to 48 um (70 metal spacings, 12 shorts, 5 end-of-line and cut rules; 80 on M2, 6 on M1, 1 on V5; 51 against
VDD or VSS), on clock nets of the bands and the register taps and on
data nets. Its own timing after the reroute: setup +15.5 ps at SS, hold +0.8 ps at FF.

Sign-off: SIGNOFF FAIL with 24 passed, only on the three pending rows of run 61
(hold at FF and clock slew at TT in both modes), which pass now and are removed.
Setup +16.0 ps at SS, output setup +27.4 ps, hold +1.2 ps at FF (``sym0_ready`` to
``u_lane0/sym_ready``), clock slew 38.3 ps at TT. Sign-off's routing check reports 0
violations and 0 shorts, and LVS passes. DRC stays on its 'tool:' row (3,602 M4.W.3
and 72 M4.S.2 markers, all on the lanes' SRAM pins by ``make drc-black-boxes``), and
the level check follows the lane.

Own checks (``scripts/signoff.sh top``): four-state reset, scan shift of all 52
chains, floorplan, Vt and scan targets and ``make drc-black-boxes`` pass, each with
its bad-input run.

- Clock table: item 4 passes in all lanes (216.0 ps, 44.2 ps and 9.3 ps at SS); R10
  passes (2.2 ps at SS, 40.1 ps at FF); item 5 fails, with insertion 692.7 ps at SS
  (lane 6) and skew across partitions 135.0 ps at SS and 129.8 ps at FF.
- Flat timing: setup -1.6 ps at SS on ``u_weighting.u_control.swap_target[0]_reg``
  to ``u_weighting.bank_address[12]_reg/D`` in each lane (8 endpoints, -12.6 ps in
  all), and hold -0.3 ps at FF on ``sym0_ready`` to
  ``u_lane0/u_out_fifo.write_index[0]_reg/D``. Shift mode passes. The lane's port
  path misses of its own sign-off do not appear flat, where the top's drivers stand
  in for the input budget of the lane's SDC.

The hand-off stage (views and read-back) was still running at 20:08 UTC, after the
top's sign-off, and is not reported here.

Against runs 45 and 46
~~~~~~~~~~~~~~~~~~~~~~

Checks that passed in runs 45 and 46 and fail now: the lane's routing and LVS (the
short), the lane's output setup and signal slew, and flat hold (-0.3 ps against
+5.2 ps). Misses larger than there: the lane's setup (-100.1 ps against -2.6 ps).
Misses smaller or gone: the top's setup (+16.0 ps against -0.4 ps), flat setup
(-1.6 ps against -31.0 ps), the lane's port skew (32.0 ps against 39.9 ps), and
item 5 (692.7 ps against 701.3 ps at SS).

Open
~~~~

- The lane's setup, output setup and slew misses sit on port paths. The ECO's
  repairs time the lane on the route before its full reroute.
- The ECO's full route left 4 violations, with the short, at the supply via stacks
  among the port and hold buffers near the lane's south edge, where runs 55 and 60
  left theirs.
- The route stage's round over the violations' neighbourhood makes them more; the
  settings still hold it, as run 63 ran it.
- The top's ECO routing rounds left 87 violations of the router's own check.
- The pictures in ``doc/images`` are of the ECO databases of runs 63 (lane) and 64
  (top). They came from ``flow/image.tcl`` on those databases before the make rule
  ``build/%/7_eco.png`` existed; that rule runs the same script.
