# Pochard-FDE

Pochard-FDE is the eight-lane single-carrier frequency-domain equalizer of a 60 GHz
point-to-multipoint receiver, in ASAP7 at 1.0625 GHz. Each lane captures its ADC's
forwarded-clock DDR bus (880 Msym/s of 8-bit I/Q in 512-symbol blocks), crosses to
`clk_core` through an asynchronous FIFO, and runs a radix-2^3 512-point FFT, MMSE
weighting from two ping-pong weight banks, an IFFT and a decision-directed phase
tracker. A shared engine at the top forms the weights one bin per cycle from each
lane's channel-estimation spectrum. The lane (`fde_lane`) is hardened once and
placed eight times in the top level (`fde_top`), with 72 SRAMs in all.

![fde_top after routing](doc/images/fde_top_final.png)

The picture is the routed top level of run 59 (eight lanes over the south band with
the CE stores and the engine beside the PLL keep-out), drawn by `flow/image.tcl` and
reduced to 1,270 pixels and 64 colours with ImageMagick. The routed lane of run 58,
with its SRAMs on the long edges, is in `doc/images/fde_lane_final.png`.

**Status: not signed off.** The latest `make signoff` (runs 58 and 59, record 27 in
`runs/`) started from a clean checkout of commit 069b1dc with an empty `build/`, and
its checkout was moved forward to commit 9648fcc before its sign-off steps. The
commits between change the bench, the documents and the ECO stage, and nothing that
the routed databases depend on, so its figures are those of 9648fcc. It lays out
the RTL with the fclk side's asynchronous clears (review case S9). The
lane's ECO stage did not finish: its repair pass's route still held 6,624 violations
after two rounds and about 70 minutes, so the run was completed with
`FINAL_STAGE=6_final`, which builds the top on the routed lane and signs off both
levels as routed, without the ECO stage at either level. The results:

- Lane (run 58): SIGNOFF FAIL with 25 passed. Setup at SS misses by 110.3 ps on the
  shift-mode hold buffers of `scan_in[5]`, which the functional SDC times into an SI
  pin. Hold misses by 5.5 ps at TT and 8.5 ps at FF, and port skew is 55.7 ps at SS
  against 47.05 ps. These are the items that the ECO stage repairs (its repair met
  setup by 8.6 ps and hold by 6.4 ps in its own timing before its route was
  stopped). Every other check passes, among them the bench with the new
  `fclk_stopped` run, gate-level simulation, equivalence, crossings, DRC and LVS.
- Top (run 59): SIGNOFF FAIL with 23 passed. Setup passes (+5.3 ps at SS). Hold
  misses by 15.5 ps at FF on `sym_ready` into the lanes (9 endpoints) and by 0.1 ps
  in shift mode, and 15 scan enable pins of the engine reach 335.9 ps of slew
  against 320 ps; the top's ECO stage repairs both kinds. Gate-level simulation of
  the `config` run fails from two of its random starts, where `SAMPLE_COUNT` of lane
  7 reads a random count before any fclk has run (see Open items). DRC stays on its
  'tool:' row and the level check follows the lane.
- Own checks: four-state reset (both runs), scan shift through all 52 chains,
  floorplan, scan and Vt targets pass. The clock table meets item 4 in all eight
  lanes and R10, and fails item 5: insertion 739.6 ps at SS against 590 ps, and skew
  across partitions 170.1 ps at SS and 131.2 ps at FF against 100 ps. Flat timing
  fails setup at SS by 17.1 ps, hold at FF by 16.8 ps and shift hold by 0.1 ps.

Every failing check of both levels reads OPEN under `signoff run --only` with the
rows of `signoff/pending` (record 27). Release 1.0 (below) stays on the run of
commit 378b93a. The figures below come from runs 58 and 59 unless a row names another run. Every miss of the last full run
stands in `signoff/pending` with its figure and cause.

## RTL freeze

The RTL is frozen from commit 4b10d76. Synthesis of the frozen RTL gives 48,475
cells per lane and 9,104 um2 of cells and macros, which start at 52% in a lane of
79.812 x 236.25 um (core 17,509 um2). With eight lanes, 12 um channels and 5 um side
margins, the die is 732.3 x 288.3 um, 211,105 um2 (2.54:1). This outline is fixed as
a limit. Later RTL changes need a reason from a report, a review or a failing test.
Two changes have followed, each laid out by a new run from the changed RTL:

- the output FIFO's drop rule (commit f65d0d5), for the failing `ready_stall` run of
  review case R4;
- the asynchronous clears of the four fclk registers that the core side reads
  (commit 0e9b73d), for the failing `fclk_stopped` run and four-state run of review
  case S9. The lane's synthesis gives 11 flops with a reset per lane and 7,106 scan
  flops.

## Targets and results

| item | target | result | from |
|---|---|---|---|
| clk_core | 941 ps at SS, 5% OCV, 28 ps uncertainty | lane (routed, no ECO stage): setup -110.3 ps at SS (4 endpoints, the shift-mode hold buffers of `scan_in[5]`), hold -5.5 ps at TT and -8.5 ps at FF; top (routed, no ECO stage): setup +5.3 ps at SS, hold -15.5 ps at FF on `sym_ready` and -0.1 ps in shift mode | runs 58 and 59, `signoff run` |
| throughput (goal) | at least 880 Msym/s per lane | 880.28 Msym/s | testbench, workload |
| latency, item 10 | at most 700 cycles | 681.3 cycles | testbench, workload |
| decision loop, item 10 | at most 6 cycles | 6 cycles (symbol k uses the phasor of k-4) | tracker unit bench |
| word width W | 9 to 11, nearest 30,000 cells per lane | W = 9 | run 1 |
| lane cells | 30,000 planned, 60,000 ceiling | 48,719 after synthesis | run 58 |
| top cells | 16,000 planned, 32,000 ceiling | 19,682 after synthesis | run 59 |
| outline, item 7 | about 5:2, 52% start in the lanes, channels at most 12 um | 732.3 x 288.3 um (211,105 um2, 2.54:1), 52.0% start, 58% routed, 11.96 um channels; die-area goals pass at both levels | runs 15 and 16, floorplan checks |
| keep-out, item 7 | 40 x 30 um, 20 um right of centre, no cell or wire | clear on the final database | `make check-floorplan-top` |
| routing layers, item 7 | lanes to M5, top to M7 | nothing above M5 in the lane, above M7 at the top | floorplan checks |
| SLVT, item 8 | at most 35% of cells | 0.7% in the lane, 0.0% at the top | `make check-vt-lane check-vt-top`, runs 58 and 59 |
| scan | chains of at most 1,500 flops | lane 6 chains of at most 1,345 flops, top 4 of at most 1,116; all 52 chains shift on the routed netlists | `make scan-shift-lane scan-shift-top`, runs 58 and 59 |
| mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 20 of 20, top 26 of 30 and 19 of 20; the surviving top control mutants are argued in `tb/README.rst` | `signoff run`, runs 58 and 59 |
| coverage | 90% of lines and branches | 100% at both levels, with three reasoned exclusions | `signoff run`, runs 58 and 59 |
| item 4 (fclk) | insertion at most 350 ps, capture skew 50 ps, top route 15 ps | 213.1 ps, 39.3 ps, 7.5 ps at SS; 120.8, 20.0, 4.7 ps at FF; all eight lanes pass | `make clock-table`, run 59 |
| item 5 (clk_core) | insertion at most 590 ps, skew 100 ps across partitions | fails: insertion 739.6 ps at SS (over in every partition) and 500.2 ps at FF; skew 170.1 ps at SS (lane 3's `start_count[11]` at 569.5 ps, lane 5's first lockup latch at 739.6 ps) and 131.2 ps at FF | `make clock-table`, run 59 |
| R10 (balance of means) | top's registers within 50 ps of the lanes' mean | 1.9 ps at SS and 42.8 ps at FF | `make clock-table`, run 59 |
| item 9 (static IR drop) | 1.0% lane, 2.0% top | lane 0.42%, top 1.11%, with every lane at its full power (estimates, SRAM power as stated) | runs 58 and 59, `signoff run` |
| flat timing | no violation at SS and FF | fails: functional mode setup -17.1 ps at SS and hold -16.8 ps at FF, shift mode hold -0.1 ps at FF; both levels without their ECO stage | `make flat-timing`, run 59 on run 58's lane |
| four-state reset | no control output unknown after reset; with every fclk stopped, no lane crossing decision and no `SAMPLE_COUNT` read unknown after reset, through enable, `CAPTURE_RESTART` and `START_COUNT` | passes with the fclks running (lane 7 disabled through reset) and with them stopped; the RTL before the fclk side's asynchronous clears fails the stopped run | `make four-state` (5 min) |
| sign-off | SIGNOFF PASS at both levels, both modes | lane: SIGNOFF FAIL with 25 passed (slack, port skew); top: SIGNOFF FAIL with 23 passed (slack, slew, gatesim; DRC and levels open) | runs 58 and 59 |

## Power

Power at the workload's activity (zero-delay simulation, TT), from the sign-off runs
of runs 58 and 59, by the classes of sign-off's power figures (clock tree cells and
clock gates, flip-flops, other cells, macros). The SRAMs' power is what their views
state, so every macro figure and the totals are estimates. The top's macro power
holds the eight lanes, each at the lane's own total.

| class | lane (mW) | top (mW) |
|---|---|---|
| clock | 4.83 | 3.23 |
| sequential | 10.09 | 3.78 |
| combinational | 7.45 | 1.36 |
| macros (SRAMs; at the top, the lanes too) | 60.27 | 717.05 |
| total | 82.64 | 725.43 |
| of which cell leakage | 1.08 | 1.05 |

## Open items

Every sign-off miss and own-check miss stands in `signoff/pending` with its figure and
cause. In short:

- The lane's ECO stage does not finish on this flow. In run 58 its setup repair
  stopped on RSZ-0074 (a rebuffer tree built from a global route that reached one
  of three pins), which 9648fcc now catches, and its repair route then held 6,624
  violations after two rounds and about 70 minutes (it had restarted once on
  DRT-1231). The lane and the top were therefore signed off as routed, and each
  misses what its ECO stage repairs: the lane's setup on the shift-mode hold
  buffers of `scan_in[5]`, hold and port skew, the top's hold on `sym_ready` and
  the slew of 15 scan enable pins. The lane's flow also does not repeat exactly from
  placement on, so each run's ECO starts from a different lane.
- Gate-level simulation of the `config` run from a random start: a lane whose fclk
  reset synchronizer flop starts at 0 never sees it fall in a two-state simulation,
  so the asynchronously cleared `count_running` keeps a start value of 1 and
  `SAMPLE_COUNT` reads a random count before any fclk has run (lane 7 from starts 2
  and 3 of the top's sign-off; the RTL under Verilator fails the same way from four
  of five random starts). In silicon the clear acts on the level, and the four-state
  run, where the start value is unknown, passes. Taking the clear from the reset
  source as well would give the simulation its edge; that is an RTL change and
  needs another layout.
- Item 5: insertion 739.6 ps at SS against 590 ps in every partition, and skew
  across partitions 170.1 ps at SS and 131.2 ps at FF against 100 ps, from the late
  lane 5 registers against the early ones of lane 3 and of the top. The routed trunk
  comes out later than the clock-tree estimate. No clock-tree change was made for
  this run.
- Flat timing (run 59, both levels without their ECO stage): setup -17.1 ps at SS
  and hold -16.8 ps at FF in functional mode, and hold -0.1 ps in shift mode. The
  top's hold repair at global route left `sym_ready` at -17.0 ps in its view timing,
  whose hold arcs hold the slowest `clk_core` edge at the lane pins (record 26).
- Top DRC: a 'tool:' row. Sign-off takes the kit's SRAMs as their LEF pins only where
  the top places them, not inside the lanes, whose GDS holds those cells empty. All
  markers lie on the lanes' SRAM pins, which `make drc-black-boxes` checks in its
  stead and passes (run 59, 3,472 and 64 markers).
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
  sign-off passes.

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
| `make final-lane`, `make final-top` | the flow to the routed database, GDS and picture, with the lane's final views for the top |
| `make eco-lane`, `make eco-top` | the ECO stage on the routed database (`7_eco`), with its change list in `7_eco.rpt`; it is the final database everywhere, and `FINAL_STAGE=6_final` takes the routed one instead |
| `make signoff` | both levels from a clean checkout to GDS through the ECO stage, then `signoff run` at both levels, every own check, and the hand-off views (3 h 39 min on 15 cores in record 24) |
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
