# Pochard-FDE

Pochard-FDE is the eight-lane single-carrier frequency-domain equalizer of a 60 GHz
point-to-multipoint receiver, in ASAP7 at 1.0625 GHz. Each lane captures its ADC's
forwarded-clock DDR bus (880 Msym/s of 8-bit I/Q in 512-symbol blocks), crosses to
`clk_core` through an asynchronous FIFO, and runs a radix-2^3 512-point FFT, MMSE
weighting from two ping-pong weight banks, an IFFT and a decision-directed phase
tracker. A shared engine at the top forms the weights one bin per cycle from each
lane's channel-estimation spectrum. The lane (`fde_lane`) is hardened once and
placed eight times in the top level (`fde_top`), with 72 SRAMs in all.

![fde_top after its ECO stage](doc/images/fde_top_final.png)

The picture is the top level of run 66 after its ECO stage (eight lanes over the
south band with the CE stores and the engine beside the PLL keep-out), drawn by
`flow/image.tcl` (`make build/fde_top/7_eco.png`) and reduced to 1,270 pixels and
64 colours with ImageMagick. The lane of run 65 after its ECO stage, with its SRAMs
on the long edges, is in `doc/images/fde_lane_final.png`.

**Status: not signed off.** The latest layout is runs 65 (lane) and 66 (top),
record 31 in `runs/`: one `make signoff` of commit 2bb4af0, of the RTL of commit
db30fe7, in a clean clone whose `build/` held run 63's databases up to the routed
stage (`6_final`) at both levels. Make ran the lane's ECO stage and everything after
it; no input of an earlier stage had changed in content. The ECO stage of that
commit releases, on the extracted wires, hold buffers that keep more than 60 ps of
hold slack, and moves far port buffers to their pins, before its repairs; its full
route then met no overflow, where run 63's met 162 overflowing edges in the lane's
port corner. The results:

- Lane (run 65): SIGNOFF FAIL with 23 passed. Setup and output setup pass (+8.8 ps
  at SS, against -100.1 ps in run 63), and so do routing (no short), port skew, clock
  slew, the bench, gate-level simulation, equivalence, crossings, DRC, power and IR.
  Hold misses by 11.3 ps at FF on 3 endpoints (port register `ce_block_q[3]` into
  the weighting's `ce_target[3]`) and by 1.5 ps at TT on one input port path. 4
  signal pins reach 333.6 ps of slew against 320 ps (15 pins at 443.3 ps in run 63).
  LVS fails on 4 n-well islands without a tap, the sites of released hold buffers
  that fill left empty.
- Top (run 66): SIGNOFF FAIL with 25 passed, on LVS alone: the lanes' n-well islands,
  32 in all. Setup passes (+16.0 ps at SS), hold passes in both modes at every corner
  (+0.1 ps at FF), and so do every slew, routing, the bench and gate-level
  simulation. DRC stays on its 'tool:' row and the level check follows the lane.
- Own checks: four-state reset, scan shift through all 52 chains, floorplan, scan
  and Vt targets and `make drc-black-boxes` pass. The clock table meets item 4 in
  all eight lanes and R10, and fails item 5: insertion 693.6 ps at SS against
  590 ps, skew across partitions 135.4 ps at SS and 130.5 ps at FF against 100 ps.
  Flat timing meets setup (+2.4 ps at SS) and misses hold at FF by 11.3 ps on the
  lane's own miss in each lane; shift mode passes.

The flow at the head of `main` differs from the one that laid out runs 65 and 66,
by changes that answer run 65's misses and are not yet laid out at both levels:
fill reaches the released buffers' sites (23cd4a9, tried on run 65's database), the
lane's ECO repairs slew and load with a 20% margin, and no port buffer is moved
(cdc8884: of the 204 far ports, 50 came closer and 71 went further in run 65). A
hold margin of 30 ps for the lane's ECO (run 67) took 5,474 hold buffers and left
1,654 overflowing edges, and is not kept (5d0cdd2). Run 68, the lane's ECO of that head
flow, was stopped by the kernel for want of memory in its clock pass, so the head
flow has no layout yet (record 31). The hand-off views of run 66 and their
read-back are not reported.

With the pending rows of this commit, every failing check of run 65 reads OPEN
under `signoff run --only slack,electrical,lvs` (record 31); the top's rows were
not run again with them. Measured against runs 45 and 46, the layout before the
RTL changes of records 27 and 28: the lane's setup, output setup, routing, port skew, slew of the clocks and
the top's setup and hold pass, and flat setup passes (-31.0 ps then). The lane's
hold (+7.6 ps then) and flat hold (+5.2 ps then) miss, the lane's signal slew still
misses, and LVS, which passed then, fails on the n-well islands at both levels.
Release 1.0 (below) stays on the run of commit 378b93a. The figures below come from
runs 65 and 66 unless a row names another run.

## RTL freeze

The RTL is frozen from commit 4b10d76. Synthesis of the frozen RTL gives 48,475
cells per lane and 9,104 um2 of cells and macros, which start at 52% in a lane of
79.812 x 236.25 um (core 17,509 um2). With eight lanes, 12 um channels and 5 um side
margins, the die is 732.3 x 288.3 um, 211,105 um2 (2.54:1). This outline is fixed as
a limit. Later RTL changes need a reason from a report, a review or a failing test.
Three changes have followed, each laid out by a new run from the changed RTL:

- the output FIFO's drop rule (commit f65d0d5), for the failing `ready_stall` run of
  review case R4;
- the asynchronous clears of the four fclk registers that the core side reads
  (commit 0e9b73d), for the failing `fclk_stopped` run and four-state run of review
  case S9. The lane's synthesis gives 11 flops with a reset per lane and 7,106 scan
  flops;
- the `SAMPLE_COUNT` readback's qualification on the running flag (commit db30fe7),
  for the gate-level `config` run from random starts of review case S10, laid out
  by runs 60 and 61 (7,107 scan flops per lane).

## Targets and results

| item | target | result | from |
|---|---|---|---|
| clk_core | 941 ps at SS, 5% OCV, 28 ps uncertainty | lane (after its ECO): setup +8.8 ps at SS, output setup met, hold -11.3 ps at FF (3 endpoints) and -1.5 ps at TT (1), shift mode met; top (after its ECO): setup +16.0 ps at SS, hold +0.1 ps at FF, shift mode met | runs 65 and 66, `signoff run` |
| throughput (goal) | at least 880 Msym/s per lane | 880.28 Msym/s | testbench, workload |
| latency, item 10 | at most 700 cycles | 681.3 cycles | testbench, workload |
| decision loop, item 10 | at most 6 cycles | 6 cycles (symbol k uses the phasor of k-4) | tracker unit bench |
| word width W | 9 to 11, nearest 30,000 cells per lane | W = 9 | run 1 |
| lane cells | 30,000 planned, 60,000 ceiling | 48,468 after synthesis | run 63 (synthesis of runs 65 and 66) |
| top cells | 16,000 planned, 32,000 ceiling | 19,682 after synthesis | run 64 (synthesis of run 66) |
| outline, item 7 | about 5:2, 52% start in the lanes, channels at most 12 um | 732.3 x 288.3 um (211,105 um2, 2.54:1), 52.0% start, 58% routed, 11.96 um channels; die-area goals pass at both levels | runs 15 and 16, floorplan checks |
| keep-out, item 7 | 40 x 30 um, 20 um right of centre, no cell or wire | clear on the final database | `make check-floorplan-top` |
| routing layers, item 7 | lanes to M5, top to M7 | nothing above M5 in the lane, above M7 at the top | floorplan checks |
| SLVT, item 8 | at most 35% of cells | 0.7% in the lane, 0.0% at the top | `make check-vt-lane check-vt-top`, runs 65 and 66 |
| scan | chains of at most 1,500 flops | lane 6 chains of at most 1,345 flops (7,107 scan flops), top 4 of at most 1,121; all 52 chains shift on the final netlists | `make scan-shift-lane scan-shift-top`, runs 65 and 66 |
| mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 18 of 20, top 26 of 30 and 18 of 20 (one more of each proved equivalent); the surviving control mutants are argued in `tb/README.rst` | `signoff run`, runs 65 and 66 |
| coverage | 90% of lines and branches | 100% at both levels, with three reasoned exclusions | `signoff run`, runs 65 and 66 |
| item 4 (fclk) | insertion at most 350 ps, capture skew 50 ps, top route 15 ps | 212.5 ps, 43.4 ps, 9.4 ps at SS; 120.0, 23.4, 6.2 ps at FF; all eight lanes pass | `make clock-table`, run 66 |
| item 5 (clk_core) | insertion at most 590 ps, skew 100 ps across partitions | fails: insertion 693.6 ps at SS (over in every partition), 469.8 ps at FF; skew 135.4 ps at SS (lane 4's `start_count[18]` at 558.2 ps, lane 6's first lockup latch at 693.6 ps) and 130.5 ps at FF | `make clock-table`, run 66 |
| R10 (balance of means) | top's registers within 50 ps of the lanes' mean | 1.7 ps at SS and 40.5 ps at FF | `make clock-table`, run 66 |
| item 9 (static IR drop) | 1.0% lane, 2.0% top | lane 0.41%, top 1.11%, with every lane at its full power (estimates, SRAM power as stated) | runs 65 and 66, `signoff run` |
| flat timing | no violation at SS and FF | fails: functional mode hold -11.3 ps at FF (the lane's own miss, in each lane); setup met (+2.4 ps at SS); shift mode passes | `make flat-timing`, run 66 on run 65's lane |
| four-state reset | no control output unknown after reset; with every fclk stopped, no lane crossing decision and no `SAMPLE_COUNT` read unknown after reset, through enable, `CAPTURE_RESTART` and `START_COUNT` | passes with the fclks running (lane 7 disabled through reset) and with them stopped; the RTL before the fclk side's asynchronous clears fails the stopped run | `make four-state` (5 min) |
| sign-off | SIGNOFF PASS at both levels, both modes | lane: SIGNOFF FAIL with 23 passed (hold, signal slew, n-well islands in LVS, and rows of run 63 to remove); top: SIGNOFF FAIL with 25 passed (LVS on the lanes' n-well islands; DRC and levels open) | runs 65 and 66 |

## Power

Power at the workload's activity (zero-delay simulation, TT), from the sign-off runs
of runs 65 and 66, by the classes of sign-off's power figures (clock tree cells and
clock gates, flip-flops, other cells, macros). The SRAMs' power is what their views
state, so every macro figure and the totals are estimates. The top's macro power
holds the eight lanes, each at the lane's own total.

| class | lane (mW) | top (mW) |
|---|---|---|
| clock | 4.82 | 3.14 |
| sequential | 10.10 | 3.78 |
| combinational | 7.48 | 1.38 |
| macros (SRAMs; at the top, the lanes too) | 60.27 | 717.33 |
| total | 82.68 | 725.63 |
| of which cell leakage | 1.08 | 1.05 |

## Open items

Every sign-off miss and own-check miss stands in `signoff/pending` with its figure and
cause. In short:

- The lane's hold (run 65): -11.3 ps at FF on 3 endpoints from the port register
  `ce_block_q[3]`, clocked 60 ps before the `ce_target[3]` register it feeds, and
  -1.5 ps at TT on `wt_data[3]`, whose buffer the ECO had moved beside the port. The
  ECO's hold repair reached +10.1 ps at FF on the wires before its full reroute, which
  then gave the decongested port corner shorter wires. A hold margin for the whole
  lane's ECO took 5,474 buffers (run 67) and is not kept; a pass after the full route
  for the few endpoints left, or a margin on the port registers' paths alone, is not
  written yet.
- The lane's signal slew (run 65): 4 pins at up to 333.6 ps at SS, hold buffer inputs
  behind QN pins of port registers. The flow at the head repairs slew with a 20%
  margin in the ECO, not yet laid out at both levels.
- LVS at both levels (runs 65 and 66): 4 n-well islands without a tap in the lane,
  32 at the top, where fill left the released hold buffers' sites empty. The flow at
  the head legalises with every cell locked before fill, which filled such a site on
  run 65's database; not yet laid out at both levels.
- The lane's ECO route leaves 3 M3 spacing markers of the router's own check at the
  supply via stacks at x 66.5 and 66.8 um, 8 to 9.5 um from the south edge (run 65;
  run 63 left the same three and a short there). Sign-off's routing check passes.
- The lane's detailed route stage ends with 43 violations (run 63, whose routed
  database runs 65 and 66 reuse). Its first route of 20 iterations left 3, and its
  round over their neighbourhood (302 nets) left 43, since the router starts its
  schedule again for the nets it is given. The ECO's full route does not keep them,
  and the settings still hold that round (`drt_violation_rounds`).
- The global-route estimate puts the lane's clock mean 34 to 44 ps later at SS than
  extraction (runs 58 and 60), so the hold repair at global route puts buffers on port
  paths that extraction does not need (679 in the lane's port corner in run 63); the
  ECO releases those with more than 60 ps of slack.
- Item 5: insertion 693.6 ps at SS against 590 ps in every partition, and skew
  across partitions 135.4 ps at SS and 130.5 ps at FF against 100 ps, from the late
  lane registers (a falling-edge lockup latch the latest) against the early ones of
  another lane and of the top. The routed trunk comes out later than the clock-tree
  estimate. No clock-tree change was made for it.
- Flat timing (run 66): hold -11.3 ps at FF, the lane's own miss in each lane; setup
  and shift mode pass.
- The top's ECO (run 66) put in 233 hold buffers where 3 endpoints missed hold
  (-6.3 ps at FF) before it, and its routing rounds ended at 85 violations of the
  router's own check in the south band, while sign-off's routing check reports none.
- Top DRC: a 'tool:' row. Sign-off takes the kit's SRAMs as their LEF pins only where
  the top places them, not inside the lanes, whose GDS holds those cells empty. All
  markers lie on the lanes' SRAM pins, which `make drc-black-boxes` checks in its
  stead and passes (run 66, 3,602 and 72 markers).
- The top's level check, which follows the lane's verdict.
- The review of the changed clock and power plan left cases C1, C2, C3 and C5 open,
  that of the lane's port branches cases C7 to C10 and C13 to C15, and that of the
  ECO's clock leaf move case C17 (shift hold is not repaired after the move) and the
  part of C16 on the repair pass's own cells; see the design review.
- Weaknesses found and left: the engine's zero-denominator flag is redundant, and
  the aligner's position counter is used only for its first start. Some mutants
  survive for these reasons. Paths through an SRAM rest on its typical-only view and
  are estimates. `tb/run_bench.sh` exits with 0 on `BENCH FAIL`, so a run by hand
  must be judged by its printed verdict; sign-off and CI judge the verdict line. The
  folded `fclk_stopped` run starts each scenario from the state the previous one
  left, and a scenario that delivers too many or too few symbols shifts the
  comparisons of those after it. The lane's shift-mode hand-off read-back showed
  hold misses on its stat outputs (-79.4 ps at SS, -84.3 ps at FF in run 45) where
  sign-off passes. The `SAMPLE_COUNT` qualification of review case S10 covers the
  readback only: in a two-state simulation from a random start, a `CAPTURE_RESTART`
  or `START_COUNT` write before a lane's fclk has ever run can still meet a stale
  acknowledge or echo. The `config` run makes both writes before any fclk has run,
  but it delivers no symbols, so a block placed from a stale value would not show there. The top's
  mutant draw of runs 61, 64 and 66 leaves survivors outside control: the reciprocal's
  zero flag (the redundant flag above) and three that were not examined, a carry
  bit of the loop filter's adder, a bit of the tag queue's entries, and the sample
  FIFO's write enable with its reset and valid terms held at 1. The detailed route
  stage and the ECO's route passes each have a loop of route rounds of the same
  shape (`flow/droute.tcl`, `flow/eco.tcl`), not yet one procedure.

## Release 1.0

Release 1.0 rests on one `make signoff` from a clean checkout of commit 378b93a with
an empty `build/`, started 2026-12-22 23:54:38 UTC and ended 2026-12-23 03:03:49 UTC
(3 h 9 min, stage times in record 22): both levels to GDS through the ECO stage, the
lane's sign-off beside the top's build, the top's sign-off with the own checks beside
it, and the hand-off views with their read-back. The release commit is the one that
lands record 22. After 378b93a it changes the pending list, the documents and the flat
check's reference pin (68d26f2), and a lane clock-tree trial of run 35 that was
reverted, so its flow is that of the release databases. The design is not signed
off. The verdicts:

| level | `signoff run` (make signoff) | `signoff run --release` |
|---|---|---|
| `fde_lane` | SIGNOFF FAIL, 25 passed; port skew at SS fails, and five pending slack rows the run made stale | SIGNOFF FAIL, 27 passed once the stale rows were gone; only clocks fails, on the port skew at SS, record passes (17 of 17 figures) |
| `fde_top` | SIGNOFF FAIL, 23 passed; DRC ('tool:' row) and levels open, and four pending rows the run made stale | SIGNOFF FAIL, 27 passed; only DRC and levels fail, the two items on pending rows, since --release takes an open item as failed; record passes |

The hand-off views of both levels were built from these databases and read back once
(record 22). The later `make signoff` runs of records 23 and 24 built and read back
their own hand-off views too. They are not releases, since their lanes fail an item
that release 1.0's lane met. Each miss, its best figure and its cause is in `signoff/pending`.

## Use

The repository needs the `signoff` command, OpenROAD, OpenSTA, Yosys (with
`read_slang`), Verilator 5, Icarus Verilog, KLayout with its Python module (given
as `PYTHON_EXE`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, `jq`,
and Python 3 with NumPy.

| command | does |
|---|---|
| `make ci` | the test command: cases, testbench, mutants and coverage at both levels, lane placement, early sign-off of both levels, floorplan, scan and Vt checks |
| `make cases` | regenerates `tests/cases/` from the reference model (`model/`) |
| `tb/run_bench.sh +test=NAME` | one testbench run under Verilator |
| `make place-lane`, `make place-top` | the flow to placement, one database per stage in `build/` |
| `make final-lane`, `make final-top` | the flow to the routed database, GDS and picture; the top reads the routed lane's views (`build/lane_views/routed`) |
| `make eco-lane`, `make eco-top` | the ECO stage on the routed database (`7_eco`), with its change list in `7_eco.rpt`; it is the final database everywhere, and `FINAL_STAGE=6_final` takes the routed one instead |
| `make signoff` | both levels from a clean checkout to GDS through the ECO stage (the top laid out beside the lane's ECO, its ECO on the lane's final views), then `signoff run` at both levels, every own check, and the hand-off views (3 h 39 min on 15 cores in record 24, before the lane's ECO routed every net again) |
| `make handoff`, `make handoff-readback` | the hand-off views of both levels in `build/handoff/`, and each read back once as the chip would read it |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets |
| `make four-state`, `make scan-shift-lane`, `make scan-shift-top` | four-state reset and scan shift through every chain |
| `make check-vt-lane`, `make check-vt-top` | SLVT share (`CHECK_STAGE=7_eco` for the final databases) |
| `make flat-timing`, `make clock-table` | flat timing of the whole chip in sta, and the table of items 4 and 5 and R10 |
| `make drc-black-boxes` | stand-in for the top's DRC at the lanes' SRAM pins (a 'tool:' row): every marker of a failing rule in sign-off's DRC report must lie on a pin of an SRAM inside a lane; `make drc-black-boxes-bad` shows it failing |

Each own check has a `-bad` target that runs it on a bad input from `tests/cases/`
and passes only when the check fails there for the intended reason.

`build/` is meant to be a link to a folder outside the checkout. Documents are in
`doc/`: the plan (the specification), the interface note, the design review and the
integration notes. `runs/` holds the run table and the record of each run that
decided something, and `runs/signoff.csv` the figures of the recorded sign-off runs.
