fclk side clears and a new make signoff (run 58)
=================================================

Bench runs with the lanes' fclks stopped across a chip reset showed that the fclk
flops that the core side reads keep their state while the clock is stopped, and
that the core side acts on it. This record mends that in the RTL (design review
case S9), adds the tests, changes the measure of item 5's skew across partitions,
and lays the changed RTL out in a new ``make signoff`` (run 58).

Commits since record 26:

- 0e9b73d: the restart acknowledge, the count-running flag, the start toggle echo
  and the FIFO's Gray write pointer clear asynchronously from the fclk reset
  synchronizers. The seven flops stay off the scan chains.
- 7f5bbd1: the lane's ECO route ends after its first 30 iterations
  (``eco_violation_rounds``), the top keeps three rounds.
- 2393f24 and 5c31833: the clock table judges item 5's skew on register pairs, and
  R10 as the balance of means; ``make clock-table-skew-bad`` runs in CI.
- 18949e7 and 2ab3115: the four-state check gets a second run with every fclk
  stopped, and a bad case that removes the acknowledge's clear.
- 4b926a3, c399e44 and 7dd5061: the ``fclk_stopped`` bench run, folded with the
  former ``disabled_reset`` run so that the bench keeps twelve runs.
- 9648fcc: a setup repair in the ECO that stops on RSZ-0074 runs again without
  buffering.

Stale fclk state
----------------

The fclk side's reset synchronizers assert at once, but its other flops cleared
only on an fclk edge. The new bench run on the RTL before the mend (the three lane
files of dfb43d0, the rest as now)::

    ERROR 5962.176 ns: 5793 R 010b 00000000 00ffffff: response 00000bb4, expected 00000000 under mask 00ffffff
    ERROR 22549.183 ns lane 0: symbol 0 (line 0) expected 0f7846 got 00cbf1
    ERROR 43752.736 ns: 43583 R 012c 0000000e 0000ffff: response 00000011, expected 0000000e under mask 0000ffff
    BENCH FAIL: 45470 errors

The three scenarios fail in turn: ``SAMPLE_COUNT`` reads the count from before the
reset, every lane starts block 0 at count 0 instead of S, and a capture restart
written while fclk is stopped leaves block 0 on the chip reset's count. In the
restart scenario only lanes 2, 3, 6 and 7 fail, the lanes whose fclk stops while
the acknowledge is high, 11.4 to 16.5 cycles after the write. With the mend the run
passes, and so do the other eleven runs.

The four-state check's new run (fclks never started, all lanes enabled, a capture
restart, a ``START_COUNT`` write and ``SAMPLE_COUNT`` reads) failed on the frozen
RTL in every lane from the release::

    cycle 32: u_lane0.u_control.ack_sync is unknown
    cycle 32: u_lane0.u_control.load_busy is unknown
    cycle 32: u_lane0.u_control.count_running_sync is unknown
    cycle 32: u_lane0.u_fifo.write_pointer_zero is unknown
    cycle 32: u_lane0.u_fifo.empty is unknown
    FAIL four_state: 34880 unknown lane decision samples and 0 unknown SAMPLE_COUNT reads with the fclks stopped

With the mend it passes. The registers of the decisions themselves stayed known on
the frozen RTL, because Icarus takes the else branch of an unknown condition, so the
check also reads the synchronized terms. Synthesis of the mended lane gives 11
flops with a reset (the four reset synchronizer flops and the seven new ones) and
7,106 scan flops.

Symbol arrivals at the output FIFO
----------------------------------

The interface note allowed only 14 lossless cycles of ``sym_ready`` low for symbols
arriving back to back. A density monitor bound into every lane, over the twelve
bench runs and 14 more (random ready at three seeds, -300 to +100 ppm, fclk shifts
up to 1,136 ps, a random power-up), saw at most 14, 15 and 16 arrivals at the
output FIFO in 16, 17 and 18 cycles and runs of at most 6. Every lane's symbol valid
followed the read side's valid by a fixed 58 cycles, since every unit after the
crossing passes its valid bit through a fixed delay. With the output FIFO's rule
from before f65d0d5, ``ready_stall`` drops on lane 1 after exactly 16 low cycles at
the densest normal burst (16 in 18), which explains the drop of record 15. The
sentence and the README's weakness are removed, and the 16 cycles are stated for a
stall that starts with the FIFO drained. The monitor is not part of the repository.

Item 5's skew across partitions
-------------------------------

The clock table used to report the spread of the nine partitions' mean
``clk_core`` latencies as item 5's skew. A mean hides the spread inside a partition,
and the committed tables of records 15, 16 and 23 already held register pairs in
different partitions 111 to 137 ps apart at SS while the spread of means passed.
The table now writes every register's latency and judges the largest difference
between the latest register of one partition and the earliest of another, at SS
and at FF, and names the pair. R10 stays as the balance of means (the top's mean
against the mean of the eight lanes' means, 50 ps). ``make clock-table-skew-bad``
judges a latency list of four registers a partition in which one lane 2 register
lies 108 ps after a lane 5 register while the nine means lie within 29 ps, and it
must fail at both corners; it needs no layout and runs in CI.

make signoff (runs 58 and 59)
-----------------------------

``make signoff`` started on a clean clone of 069b1dc at 21:13:14 UTC. The lane
(run 58) reached its routed database in 53 minutes (synthesis 66 s, floorplan to
scan 80 s, placement 286 s, clock tree 87 s, global route 348 s, shift-mode hold
91 s, detailed route 2,591 s to 0 violations, final 50 s). The routed lane has
10,143 um2 of cells (58%) and misses setup by 108.2 ps at SS, on the shift-mode hold
buffers of ``scan_in[5]`` that the functional SDC times into an SI pin, which the
ECO stage repairs.

While the lane's ECO ran, the clone was moved forward to de734d6, which adds the
bench run, the four-state run and documents and changes nothing under ``rtl/``,
``flow/``, ``constraints/`` or ``signoff/``, so that the sign-off steps use the new
tests.

The ECO stage then stopped in its repair pass::

    after the clock pass: slow {max -110.5 min -18.2} fast {max 135.5 min -23.8} count {max 6 min 105}
    [WARNING RSZ-0075] makeBufferedNet failed for driver u_tracker.entry_flush_n_reg/QN
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_weighting.u_control.next_block\[1\]_reg/QN' and net '_01829_' at grid (70395, 13395): found route to 1 pins, expected 3

The rebuffer move builds its tree from the net's global route, and this net's
route reached only one of its three pins. From 9648fcc a setup repair that stops on
RSZ-0074 is run again without the buffering moves. The clone was moved to 9648fcc
and ``make signoff`` started again at 23:06:22; it reused the routed lane and ran the
ECO stage anew. The clock pass came out as before (deterministic at 8 threads), and
the repair went through the error::

    setup repair stopped on RSZ-0074 (RSZ-0074), run again without buffering
    [INFO RSZ-0051] Resized 15 instances: 4 up, 0 up match, 0 down, 11 VT
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    371 cell changes, 363 in the repair pass, 636 nets to reroute

The first repair call had taken setup from -110.5 ps to -15.7 ps before the error,
and the second reached +8.6 ps, with hold at +6.4 ps in the repair's own timing.
The repair pass's route stopped on DRT-1231 after two iterations (7,212 and then
3,570 violations) at ``u_fifo.u_write_pointer_sync.stage2[0]_reg/SI`` and started
again with that net's wires destroyed. Its second round had 10,798, 7,298, 6,837 and
6,624 violations after its first four iterations, about 70 minutes after the repair
began. In run 54 the same pass had started from 3,792 and needed 28 iterations to
reach 3. This route was not converging within the session, so ``make signoff`` was
stopped at 00:56 and started again with ``FINAL_STAGE=6_final`` at 00:56:46, which
builds the top on the routed lane without an ECO stage at either level and signs
both off as routed.

The lane's sign-off (run 58, 1,137 s) gave SIGNOFF FAIL with 25 passed. The bench
with the ``fclk_stopped`` run, gate-level simulation, equivalence, crossings, DRC,
LVS and IR pass. The misses are those that the ECO stage repairs::

    setup/func/SS: -0.11031 ns, scan_in[5] to ce_data[3]_reg/SI; 4 of 14699 endpoints miss
    hold/func/TT: -0.005453 ns, ctl_slice_unit[4] to slice_unit_q[4]_reg/D; 15 of 14662 endpoints miss
    hold/func/FF: -0.008472 ns, u_tracker.block_count[3]_reg/QN to stat_block[3]_reg/D; 34 of 14662 endpoints miss
    port_skew/func/SS/clk_core: 0.055684 ns (at most 0.04705); 125 of 307 port registers over

The top (run 59) was built on the views of the routed lane: synthesis 23 s,
placement 163 s, clock tree 59 s, global route 906 s, shift-mode hold 81 s, detailed
route 1,365 s to 0 violations. Its hold repair at global route left ``sym_ready``::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 174 hold buffers.
        final |       0 |     174 |            0 |    +0.1% | -16.993 | -43.308 | u_lane2/sym_ready

Its sign-off gave SIGNOFF FAIL with 23 passed. Setup passes at +5.3 ps. Hold misses
by 15.5 ps at FF on ``sym5_ready`` into lane 5 (9 endpoints) and by 0.1 ps in shift
mode, 15 scan enable pins of the engine's reciprocal registers reach 335.9 ps of
slew against 320 ps, and DRC and the level check stay open on their rows (3,472
M4.W.3 and 64 M4.S.2 markers at the lanes' SRAM pins).

Gate-level simulation of the ``config`` run fails from random starts 2 and 3 on both
netlists::

    ERROR 751.859 ns: 0 R 017b 00000000 ffffffff: response 00ba97bc, expected 00000000 under mask ffffffff

Since 7dd5061 the run compares ``SAMPLE_COUNT`` before any fclk has run with 0. A
probe in the RTL under Verilator from a random start showed the cause: in lanes 5
and 7 the fclk reset synchronizer's second flop started at 0 and ``count_running``
at 1. The chip reset holds that flop at 0, but it never falls, so the
asynchronous clear of ``count_running`` never fires in a two-state simulation, and
the readback follows a random count. In silicon the clear acts on the level, and the
four-state run passes, since an unknown start value falling to 0 is an edge. The
RTL fails the same way from four of five random starts under Verilator. Taking the
clear from the reset source as well would give the simulation its edge, but that
is an RTL change and needs another layout; the miss is listed.

Own checks (run 59 on run 58's lane): four-state reset (both runs), scan shift of all
52 chains, floorplan, scan and Vt targets pass. The clock table fails item 5::

    FAIL clock_table slow core_insertion: worst 739.6 ps in u_lane5, limit 590 ps
    FAIL clock_table slow core_skew: worst 170.1 ps between u_lane3/u_control.start_count[11]_reg/CLK (rise) at 569.5 ps and u_lane5/scan_lockup_0/CLK (fall) at 739.6 ps, limit 100 ps
    FAIL clock_table fast core_skew: worst 131.2 ps between u_registers3.sticky[2]_reg/CLK (rise) at 369.0 ps and u_lane5/scan_lockup_0/CLK (fall) at 500.2 ps, limit 100 ps

Every lane's registers spread over about 150 ps at SS, so the skew across partitions
cannot meet 100 ps by balancing the partitions' means; R10 passes (1.9 ps at SS,
42.8 ps at FF). Flat timing fails setup at SS by 17.1 ps and hold at FF by 16.8 ps
in functional mode, and hold by 0.1 ps in shift mode.

.. list-table::
   :header-rows: 1

   * - figure
     - runs 45 and 46 (c9781e8, with ECO)
     - runs 58 and 59 (9648fcc, as routed)
   * - lane setup at SS (ps)
     - -2.6
     - -110.3
   * - lane hold at FF (ps)
     - met
     - -8.5
   * - lane port skew at SS (ps)
     - 39.9
     - 55.7
   * - top setup at SS (ps)
     - -0.4
     - +5.3
   * - top hold at FF (ps)
     - met
     - -15.5
   * - item 5 insertion at SS (ps)
     - 701.3
     - 739.6
   * - item 5 skew across partitions at SS (ps)
     - not measured on pairs
     - 170.1
   * - flat setup at SS / hold at FF (ps)
     - -31.0 / +5.2
     - -17.1 / -16.8

The DRC stand-in passes on run 59::

    PASS drc-black-boxes: all 3536 markers of the failing rules lie on the lanes' SRAM pins

Not done: the lane's and the top's ECO stages on this layout, and any clock-tree
change for item 5.

With the new rows of ``signoff/pending``, ``signoff run --only`` on the failing
checks reads OPEN for every one of them at both levels (lane: slack and clocks;
top: slack, electrical, gatesim and levels).
