Top trunk, taps and mesh
========================

The top was built again on the lane of run 12 with a new clock distribution, a
power mesh sized for the lanes' current and band straps that stop short of the
lane row (commits 4436fce and 4e392cb, ``make final-top``, 4 threads, detailed
routing at 8), then judged by ``signoff run signoff/fde_top.toml``.

Clock trials
------------

The distribution was designed at the clock-tree stage, on copies of run 11's
placement and then of a trial placement with the new scripts and run 10's lane
views, before any detailed route. Arrivals are at SS from placement parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - lane pins (ps)
     - top's registers against the lanes' mean
     - result
   * - run 11 (leaf buffer under each lane, register tree from the root)
     - 381.9 to 383.4
     - 19.5 ps, 61.1 ps after repair
     - trunk 383 ps against 260 ps
   * - leaf buffers removed, trunk dont_touch
     - 370
     - not reached
     - 15 ps gained; the last wire's slew reached 103 ps
   * - tap beside each pair buffer, register trees built on the taps
     - 330.3 to 339.0 (latest arrival)
     - 42.5 ps (the loop counted the latest arrival, the report the midway one)
     - the loop and the report must count alike
   * - the same, midway arrivals, delay chains per tap
     - 310.9 to 319.0
     - 2.6 ps
     - WNS 0 (+17.6), hold +10.1 at the clock tree
   * - stock register tree from the root, trunk as above (new placement)
     - 301.0, then 357.5 after the balance
     - the tree from the root was 78 ps later than the lanes, so the trunk was delayed
     - rejected: 57 ps more insertion
   * - taps, new placement
     - 297.7 to 305.4
     - 10.5 ps on the mean, but groups 396 to 587 ps inside one tap
     - the tree builder balances no gated branch it is given by name
   * - taps, gate buffer per tap, CE stores on register leaves, chains per group
     - 301.9 to 308.9
     - 1.4 ps on the mean, every one of 22 groups within 15 ps
     - WNS 0 (+11.1), hold +10.1; taken

The taps share the trunk with the lanes up to the quarter points, so the top's
registers no longer need their own 500 ps tree from the root. The tree builder,
given nets by name, builds each alone: the registers behind each clock gate landed
up to 110 ps from the free registers of the same tap, and the CE stores, on a macro
branch of their own, 60 to 75 ps ahead. A gate buffer beside each tap now feeds the
clock gates, the CE stores hang on the nearest register leaf, and each group gets
its own delay chain::

    lanes' registers at 540.5 ps, latest group at 456.9 ps, target 540.5 ps
    final register_tap_6 registers                      603 sinks, 1.6 ps from the lanes' mean
    final u_engine.u_engine_gate.u_icg registers        988 sinks, -12.9 ps from the lanes' mean
    final u_band5.u_bus_gate.u_icg registers            129 sinks, 14.7 ps from the lanes' mean
    clk_core mean arrival: lanes' registers 538.1 ps, top's registers 539.5 ps

The trial with the new placement also showed the setup repair at the clock tree
removing placement's two buffers on each scan input of lane 7's pipeline registers,
which left 300 um of wire at 575 ps of slew and -32.7 ps. The top's setup repair now
keeps placement's buffers (``-skip_buffer_removal``).

A non-default rule of double width on the trunk was not tried. The width tables of
M5 to M7 allow 0.12 or 0.16 um and up, not double width, and the router's handling
of such a rule on signal nets was judged too uncertain for this run.

Power grid and strap ends
-------------------------

Record 11's drop came from how the analysis loads a black-box lane: its 117 mA a
net are drawn where its 14 M5 pins cross its mid-height, and a 0.12 um M5 strap
carried up to 5 mA over 2 um to the nearest M6 strap. The lane's pins are now
0.216 um pairs every 2.688 um (31 a net), each lane gets M6 straps of 0.544 um
every 2.72 um, and M7 runs every 5.44 um. The derivation and the flow's estimate
are in the plan's section on the power grid. The band's M5 straps now end 0.58 um
below the lane row and keep 0.5 um from each ADC bundle, and one more pair stands
beside the keep-out for lane 4's ADC buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - notes
   * - placement
     - -8.6 (top-to-output, scan_out[42])
     - +4.8
     - every other class positive, top-internal +133.2
   * - clock tree
     - 0 (worst +1.1)
     - +10.0
     - lane pins 284.1 to 290.4 ps, the top's registers 9.7 ps from the lanes' mean, 460 hold buffers
   * - global route
     - 0 (worst +1.9)
     - +0.8 (SS and FF)
     - no overflow, 1,756 hold buffers, 1,869 s
   * - detailed route
     - n/a
     - n/a
     - 3,647 s at 8 threads, 7,783, 750, 451, 9, then 1 violation at the tenth iteration
   * - final (SPEF, SS only)
     - -21.8
     - +16.1 (SS)
     - 160,229 um2 with the lanes

The one violation left is an M5 spacing of a signal net to the PLL keep-out's
obstruction at (372.43, 30.00) um. The 246 violations of record 11 under the lane
row are gone.

Sign-off (every check but DRC) gave ``SIGNOFF FAIL fde_top`` with 18 checks passed,
and these results against record 11. DRC ran apart, in a run of its own with
``--only drc``, and was stopped unfinished after an hour, when its windows and a CI
trial shared the machine; it is not judged for this run.

.. list-table::
   :header-rows: 1

   * - check
     - record 11
     - record 13
   * - ir
     - 8.49% (VDD), 7.99% (VSS)
     - 0.73%, 1.10%: pass
   * - lvs
     - one short through VSS
     - pass
   * - routing
     - 246 violations, 90 shorts
     - 1 spacing to the keep-out's obstruction
   * - clocks
     - port skew 56.8 ps, leaf slew 100 ps at TT
     - pass
   * - electrical
     - 26 slews over the limit, worst 407 ps
     - pass
   * - macros
     - lane abstract without its SLVT obstructions
     - pass
   * - slack, setup at SS
     - -31.0 ps, lane 7's scan outputs
     - -26.1 ps on 2 endpoints, lane 7's scan inputs to their pipeline registers
   * - slack, hold at FF
     - -23.2 ps on 12 (band address bus)
     - -5.6 ps on 5 (inside the engine)
   * - slack, shift hold
     - -16.1 ps on 36
     - -16.1 ps on 15 at FF, -13.3 ps at TT, -7.7 ps at SS
   * - gatesim
     - every run stopped at time 0
     - the final netlist fails 7 of 12 tests from one random start (seed2) on lane 2's output, the synthesized netlist and the other starts pass
   * - rtl
     - 21 reciprocal registers recoded
     - the check stopped with an error on the retimed listing (nothing behind it moved in the random cycles); the listing is withdrawn and the row of record 11 stands

Items 4 and 5 from the clock table, at SS::

    slow   u_lane0      238.2      49.4      16.5     685.8     597.1      6752  FAIL top_route_skew,core_insertion
    slow   u_lane4      234.9      52.3      18.6     662.2     577.4      6752  FAIL capture_skew,top_route_skew,core_insertion
    slow   top              -         -         -     664.4     595.2      4606  FAIL core_insertion
    slow   all      clk_core skew across partitions 27.0  PASS

clk_core insertion fell from 757.5 to 685.8 ps (482.2 ps at FF, passing), the skew
across partitions from 68.8 to 27.0 ps, and the top's registers now sit 11.1 ps from
the lanes' mean. At the clock-tree stage the lane pins were reached at 284 to
290 ps and the lanes' mean at 501.6 ps; routed, the lanes' mean is 570 to 597 ps. So
about 85 ps of the miss is the routed trunk being slower than its placement
estimate, and item 5 still fails in every partition. The ADC bundles are not better:
top-route skew 21.5 ps and capture skew 52.3 ps against 15 and 50 ps.

The flat check in functional mode gave -17.3 ps of setup at SS (the same scan inputs
of lane 7) and -5.6 ps of hold at FF (the same engine paths); lane 7's internal scan
paths of record 11 pass. In shift mode it gave -10.3 ps of hold at FF, on the scan
outputs of lane 0's pipeline registers to the top's pins. Scan shift passed through all 52 chains with every
functional input unknown, SLVT is 0.0%, and the floorplan and scan targets pass.

The gate-level failure is new. With the final netlist and the bench's second random
start, lane 2's output differs from its first symbol in 7 of 12 tests (about 1,800
errors each); the synthesized netlist and the final one from the other starts pass.
Its cause was not looked into in this run.

Every figure that involves an SRAM rests on its typical-only view and is an
estimate.
