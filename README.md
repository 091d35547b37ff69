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

The picture is the top level of run 64 after its ECO stage (eight lanes over the
south band with the CE stores and the engine beside the PLL keep-out), drawn by
`flow/image.tcl` (`make build/fde_top/7_eco.png`) and reduced to 1,270 pixels and
64 colours with ImageMagick. The lane of run 63 after its ECO stage, with its SRAMs
on the long edges, is in `doc/images/fde_lane_final.png`.

**Status: not signed off.** The latest layout is runs 63 (lane) and 64 (top),
record 30 in `runs/`: one `make signoff` on a clean clone of commit 1890195 with an
empty `build/`, of the RTL of commit db30fe7, through the ECO stage at both levels.
The lane's ECO stage was started again twice in that run, each time after a change
to the ECO script alone (c61d5f4 and 790672f), and make carried on from the stages
already built. The flow since runs 60 and 61: port clock chains of 8 and 11
stages, a clock tree stage that repeats, shift-mode and ECO repairs without an
incremental global route, a bounded detailed route, and an ECO whose repair pass
routes every signal net of the lane again (records 29 and 30). The results:

- Lane (run 63): SIGNOFF FAIL with 22 passed, on its misses and on the rows of
  run 60 that now pass and are removed. Hold passes in both modes at every corner (+2.9 ps at FF),
  port skew passes (32.0 ps at SS against 47.05 ps) and so does clock slew (58.0 ps
  at TT). The bench, gate-level simulation, equivalence, crossings, DRC, power and
  IR pass. Setup misses by 100.1 ps at SS on 5 input port paths, output setup by
  29.6 ps on 2, and 15 signal pins reach 443.3 ps of slew against 320 ps. The
  routing and LVS checks fail on one M3 short of VSS and `net5033`, which the ECO's
  detailed route left among 4 violations at the supply via stacks near the lane's
  south edge.
- Top (run 64): SIGNOFF FAIL with 24 passed, only on its three pending rows of
  run 61 (hold and clock slew), which now pass and are removed. Setup passes
  (+16.0 ps at SS), hold passes in both modes (+1.2 ps at FF on `sym0_ready`), and
  so do every slew, routing, LVS, the bench and gate-level simulation. DRC stays on
  its 'tool:' row and the level check follows the lane. The router's own check
  after the top's ECO counted 87 violations, mostly on M2, in the south band, which
  sign-off's routing check does not report.
- Own checks: four-state reset, scan shift through all 52 chains, floorplan, scan
  and Vt targets and `make drc-black-boxes` pass. The clock table meets item 4 in
  all eight lanes and R10, and fails item 5: insertion 692.7 ps at SS against
  590 ps, skew across partitions 135.0 ps at SS and 129.8 ps at FF against 100 ps.
  Flat timing misses setup at SS by 1.6 ps inside each lane and hold at FF by 0.3 ps
  on `sym0_ready` into lane 0; shift mode passes.

With the pending rows of this commit, every failing check of the lane reads OPEN
under `signoff run --only slack,clocks,electrical,routing,lvs` (record 30), and the
top's only open items are DRC and the level check. The hand-off views of runs 63
and 64 and their read-back were still being written when this README was updated,
so none of them is reported. Measured against runs 45 and 46,
the layout before the RTL changes of records 27 and 28: hold, port skew and every
clock slew pass again at the lane, the top meets setup and hold, and flat setup
misses by 1.6 ps against 31.0 ps. The lane's setup (-2.6 ps then), output setup and
signal slew still miss, by more than then; its routing and LVS checks, which passed
then, fail on the short; and flat hold, met then by 5.2 ps, misses by 0.3 ps. Release 1.0 (below) stays on the
run of commit 378b93a. The figures below come from runs 63 and 64 unless a row
names another run.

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
| clk_core | 941 ps at SS, 5% OCV, 28 ps uncertainty | lane (after its ECO): setup -100.1 ps at SS (5 input port paths), output setup -29.6 ps, hold met in both modes (+2.9 ps at FF); top (after its ECO): setup +16.0 ps at SS, hold +1.2 ps at FF, shift mode met | runs 63 and 64, `signoff run` |
| throughput (goal) | at least 880 Msym/s per lane | 880.28 Msym/s | testbench, workload |
| latency, item 10 | at most 700 cycles | 681.3 cycles | testbench, workload |
| decision loop, item 10 | at most 6 cycles | 6 cycles (symbol k uses the phasor of k-4) | tracker unit bench |
| word width W | 9 to 11, nearest 30,000 cells per lane | W = 9 | run 1 |
| lane cells | 30,000 planned, 60,000 ceiling | 48,468 after synthesis | run 63 |
| top cells | 16,000 planned, 32,000 ceiling | 19,682 after synthesis | run 64 |
| outline, item 7 | about 5:2, 52% start in the lanes, channels at most 12 um | 732.3 x 288.3 um (211,105 um2, 2.54:1), 52.0% start, 58% routed, 11.96 um channels; die-area goals pass at both levels | runs 15 and 16, floorplan checks |
| keep-out, item 7 | 40 x 30 um, 20 um right of centre, no cell or wire | clear on the final database | `make check-floorplan-top` |
| routing layers, item 7 | lanes to M5, top to M7 | nothing above M5 in the lane, above M7 at the top | floorplan checks |
| SLVT, item 8 | at most 35% of cells | 0.8% in the lane, 0.0% at the top | `make check-vt-lane check-vt-top`, runs 63 and 64 |
| scan | chains of at most 1,500 flops | lane 6 chains of at most 1,345 flops (7,107 scan flops), top 4 of at most 1,121; all 52 chains shift on the final netlists | `make scan-shift-lane scan-shift-top`, runs 63 and 64 |
| mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 18 of 20, top 26 of 30 and 18 of 20; the surviving control mutants are argued in `tb/README.rst` | `signoff run`, runs 63 and 64 |
| coverage | 90% of lines and branches | 100% at both levels, with three reasoned exclusions | `signoff run`, runs 63 and 64 |
| item 4 (fclk) | insertion at most 350 ps, capture skew 50 ps, top route 15 ps | 216.0 ps, 44.2 ps, 9.3 ps at SS; 121.8, 24.0, 6.2 ps at FF; all eight lanes pass | `make clock-table`, run 64 |
| item 5 (clk_core) | insertion at most 590 ps, skew 100 ps across partitions | fails: insertion 692.7 ps at SS (over in every partition), 469.2 ps at FF; skew 135.0 ps at SS (lane 4's `start_count[18]` at 557.8 ps, lane 6's first lockup latch at 692.7 ps) and 129.8 ps at FF | `make clock-table`, run 64 |
| R10 (balance of means) | top's registers within 50 ps of the lanes' mean | 2.2 ps at SS and 40.1 ps at FF | `make clock-table`, run 64 |
| item 9 (static IR drop) | 1.0% lane, 2.0% top | lane 0.41%, top 1.11%, with every lane at its full power (estimates, SRAM power as stated) | runs 63 and 64, `signoff run` |
| flat timing | no violation at SS and FF | fails: functional mode setup -1.6 ps at SS (inside each lane) and hold -0.3 ps at FF (`sym0_ready` into lane 0); shift mode passes | `make flat-timing`, run 64 on run 63's lane |
| four-state reset | no control output unknown after reset; with every fclk stopped, no lane crossing decision and no `SAMPLE_COUNT` read unknown after reset, through enable, `CAPTURE_RESTART` and `START_COUNT` | passes with the fclks running (lane 7 disabled through reset) and with them stopped; the RTL before the fclk side's asynchronous clears fails the stopped run | `make four-state` (5 min) |
| sign-off | SIGNOFF PASS at both levels, both modes | lane: SIGNOFF FAIL with 22 passed (setup, output setup, signal slew, one short in routing and LVS, and rows of run 60 to remove); top: SIGNOFF FAIL with 24 passed (rows of run 61 to remove; DRC and levels open) | runs 63 and 64 |

## Power

Power at the workload's activity (zero-delay simulation, TT), from the sign-off runs
of runs 63 and 64, by the classes of sign-off's power figures (clock tree cells and
clock gates, flip-flops, other cells, macros). The SRAMs' power is what their views
state, so every macro figure and the totals are estimates. The top's macro power
holds the eight lanes, each at the lane's own total.

| class | lane (mW) | top (mW) |
|---|---|---|
| clock | 4.83 | 3.14 |
| sequential | 10.11 | 3.78 |
| combinational | 7.49 | 1.39 |
| macros (SRAMs; at the top, the lanes too) | 60.27 | 717.56 |
| total | 82.70 | 725.86 |
| of which cell leakage | 1.08 | 1.05 |

## Open items

Every sign-off miss and own-check miss stands in `signoff/pending` with its figure and
cause. In short:

- The lane's setup, output setup and signal slew (run 63). The misses sit on port
  paths: input port registers far from their pins, whose input buffers drive wires
  of 17 to 25 fF, a hold buffer that the ECO put ahead of one such buffer, and
  SDFHx1 port registers whose QN drives a wire of about 10 um. The ECO's repairs
  time the lane on the route before its full reroute, so they do not see the
  rerouted wires of the nets they change.
- The lane's routing and LVS checks: one M3 short of VSS and `net5033` (run 63).
  The ECO's full route left 4 violations, all at the M3 landings of the supply via
  stacks at x 66.3 to 66.8 um, 8 to 9.5 um from the lane's south edge, where 6
  input port buffers, an output buffer and 10 hold buffers crowd around the
  `ce_target` and `ce_block` port registers. Runs 55 and 60 left their last
  violations at the same stacks. Spreading those cells, or an ECO step for the last
  violations, is not done.
- The lane's detailed route stage ends with 43 violations (run 63). Its first route
  of 20 iterations left 3, and its round over their neighbourhood (302 nets) left
  43, since the router starts its schedule again for the nets it is given. The
  ECO's full route does not keep them, and the settings still hold that round
  (`drt_violation_rounds`), as run 63 ran it.
- The ECO's full global route ends with 162 overflowing edges, against 38 after the
  shift-mode stage (run 63); its detailed route needed 42 iterations to come to 4
  violations, where the route stage came to 3 in 20.
- The global-route estimate puts the lane's clock mean 34 to 44 ps later at SS than
  extraction (runs 58 and 60), mostly on the root gate's long output wire, so the
  repairs before routing see port paths and port registers that far off. Run 63's
  global route stage read -137.4 ps on port paths after its incremental route.
- Item 5: insertion 692.7 ps at SS against 590 ps in every partition, and skew
  across partitions 135.0 ps at SS and 129.8 ps at FF against 100 ps, from the late
  lane registers (a falling-edge lockup latch the latest) against the early ones of
  another lane and of the top. The routed trunk comes out later than the clock-tree
  estimate. No clock-tree change was made for it.
- Flat timing (run 64): setup -1.6 ps at SS on a path inside each lane
  (`swap_target[0]` to `bank_address[12]`) and hold -0.3 ps at FF on `sym0_ready`
  into lane 0, where the top's own timing on the lane's views reads +1.2 ps; shift
  mode passes.
- The top's ECO (run 64) put in 226 hold buffers where 2 endpoints missed hold
  (-5.4 ps at FF) before it, and its
  routing rounds ended at 87 violations of the router's own check in the south band
  (M2 spacing against the rails, on clock and data nets of the bands), while the
  route stage before it ended at 0 and sign-off's routing check reports none.
- Top DRC: a 'tool:' row. Sign-off takes the kit's SRAMs as their LEF pins only where
  the top places them, not inside the lanes, whose GDS holds those cells empty. All
  markers lie on the lanes' SRAM pins, which `make drc-black-boxes` checks in its
  stead and passes (run 64, 3,602 and 72 markers).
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
  mutant draw of runs 61 and 64 leaves four survivors outside control: the reciprocal's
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
