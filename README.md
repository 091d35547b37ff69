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

The picture is the routed top level of run 61 (eight lanes over the south band with
the CE stores and the engine beside the PLL keep-out), drawn by `flow/image.tcl` and
reduced to 1,270 pixels and 64 colours with ImageMagick. The routed lane of run 60,
with its SRAMs on the long edges, is in `doc/images/fde_lane_final.png`.

**Status: not signed off.** The latest layout (runs 60 and 61, record 28 in `runs/`)
lays out the RTL of commit db30fe7, with the fclk side's asynchronous clears (review
case S9) and the `SAMPLE_COUNT` readback's qualification on the running flag (case
S10). `make signoff` started on a clean clone of db30fe7 with an empty `build/` and
routed the lane (run 60). Its ECO stage was stopped after its hold repair had put in
645 buffers with 1,026 nets to reroute, a route of the kind that did not converge in
run 58. The top (run 61) and both sign-offs then ran as `make signoff
FINAL_STAGE=6_final` on a clean clone of a23f670, with run 60's lane databases
copied in; the commits between change only documents and bench notes. Both levels
are signed off as routed, without the ECO stage at either level. The results:

- Lane (run 60): SIGNOFF FAIL with 24 passed. The bench, gate-level simulation of all
  twelve runs from three random starts and all ones, equivalence, crossings, DRC,
  LVS and IR pass. Setup misses by 134.8 ps at SS (the hold buffers on `scan_in[5]`,
  which the functional SDC times into an SI pin) and output setup by 104.6 ps; hold
  misses by 30.0 ps at FF in both modes on a scan chain pair in the FFT; port skew
  is 62.1 ps at SS against 47.05 ps; 8 clock pins reach 66.1 ps of slew against
  60 ps at TT and 15 signal pins 450.9 ps against 320 ps. Run 60's lane is worse
  than run 58's on every one of these items.
- Top (run 61): SIGNOFF FAIL with 22 passed. Setup passes (+1.0 ps at SS), and so
  does shift-mode hold, the slew of every signal pin, and gate-level simulation,
  the `config` run included, from every start. Hold misses by 8.6 ps at FF on
  `sym0_ready` into lane 0 (8 endpoints), and one clock pin reaches 67.4 ps of slew
  at TT. DRC stays on its 'tool:' row and the level check follows the lane.
- Own checks: four-state reset (both runs), scan shift through all 52 chains,
  floorplan, scan and Vt targets pass. The clock table meets item 4 in all eight
  lanes and R10, and fails item 5: insertion 675.0 ps at SS against 590 ps, and skew
  across partitions 163.3 ps at SS and 133.3 ps at FF against 100 ps. Flat timing
  fails setup at SS by 83.1 ps and hold at FF by 30.0 ps in functional mode; shift
  mode passes.

Every failing check of both levels reads OPEN under `signoff run --only` with the
rows of `signoff/pending` (record 28). The hand-off views of runs 60 and 61 were still
being written when this README was updated, so none of them is reported. Release 1.0 (below) stays on the run of
commit 378b93a. The figures below come from runs 60 and 61 unless a row names
another run.

**The flow has changed since runs 60 and 61** (record 29, commits e34f24e to
be37a69), and no layout of it has reached sign-off yet. The lane's port clock
chains have 8 and 11 stages, set from the offsets measured on the routed lanes of
runs 58 and 60. The clock tree stage sorts the port registers by name, so that it
repeats; before, it gave different databases from the same placement. The shift-mode stage
repairs without an incremental global route, whose maze route stalled on
overflowing edges, and so do the lane's ECO repairs. The ECO's repair pass routes
the lane globally afresh and every signal net in detail. The top is laid out on the
routed lane's views while the lane's ECO runs. Run 62 laid out the lane with this
flow up to detailed routing. Its route kept 2 violations from about its 29th
iteration, and its 53rd iteration ran for more than 25 minutes, so the run was
stopped without a routed database.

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
| clk_core | 941 ps at SS, 5% OCV, 28 ps uncertainty | lane (routed, no ECO stage): setup -134.8 ps at SS (61 endpoints, from the hold buffers of `scan_in[5]`), output setup -104.6 ps, hold -14.9 ps at TT and -30.0 ps at FF in both modes; top (routed, no ECO stage): setup +1.0 ps at SS, hold -8.6 ps at FF on `sym0_ready`, shift mode met | runs 60 and 61, `signoff run` |
| throughput (goal) | at least 880 Msym/s per lane | 880.28 Msym/s | testbench, workload |
| latency, item 10 | at most 700 cycles | 681.3 cycles | testbench, workload |
| decision loop, item 10 | at most 6 cycles | 6 cycles (symbol k uses the phasor of k-4) | tracker unit bench |
| word width W | 9 to 11, nearest 30,000 cells per lane | W = 9 | run 1 |
| lane cells | 30,000 planned, 60,000 ceiling | 48,468 after synthesis | run 60 |
| top cells | 16,000 planned, 32,000 ceiling | 19,682 after synthesis | run 61 |
| outline, item 7 | about 5:2, 52% start in the lanes, channels at most 12 um | 732.3 x 288.3 um (211,105 um2, 2.54:1), 52.0% start, 58% routed, 11.96 um channels; die-area goals pass at both levels | runs 15 and 16, floorplan checks |
| keep-out, item 7 | 40 x 30 um, 20 um right of centre, no cell or wire | clear on the final database | `make check-floorplan-top` |
| routing layers, item 7 | lanes to M5, top to M7 | nothing above M5 in the lane, above M7 at the top | floorplan checks |
| SLVT, item 8 | at most 35% of cells | 0.7% in the lane, 0.0% at the top | `make check-vt-lane check-vt-top`, runs 60 and 61 |
| scan | chains of at most 1,500 flops | lane 6 chains of at most 1,345 flops (7,107 scan flops), top 4 of at most 1,121; all 52 chains shift on the routed netlists | `make scan-shift-lane scan-shift-top`, runs 60 and 61 |
| mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 18 of 20, top 26 of 30 and 18 of 20; the surviving control mutants are argued in `tb/README.rst` | `signoff run`, runs 60 and 61 |
| coverage | 90% of lines and branches | 100% at both levels, with three reasoned exclusions | `signoff run`, runs 60 and 61 |
| item 4 (fclk) | insertion at most 350 ps, capture skew 50 ps, top route 15 ps | 214.5 ps, 40.2 ps, 10.2 ps at SS; 120.3, 22.2, 7.3 ps at FF; all eight lanes pass | `make clock-table`, run 61 |
| item 5 (clk_core) | insertion at most 590 ps, skew 100 ps across partitions | fails: insertion 675.0 ps at SS (over in every partition), 464.0 ps at FF; skew 163.3 ps at SS (lane 1's `start_count[18]` at 511.7 ps, lane 0's first lockup latch at 675.0 ps) and 133.3 ps at FF | `make clock-table`, run 61 |
| R10 (balance of means) | top's registers within 50 ps of the lanes' mean | 0.8 ps at SS and 43.7 ps at FF | `make clock-table`, run 61 |
| item 9 (static IR drop) | 1.0% lane, 2.0% top | lane 0.41%, top 1.11%, with every lane at its full power (estimates, SRAM power as stated) | runs 60 and 61, `signoff run` |
| flat timing | no violation at SS and FF | fails: functional mode setup -83.1 ps at SS and hold -30.0 ps at FF; shift mode passes; both levels without their ECO stage | `make flat-timing`, run 61 on run 60's lane |
| four-state reset | no control output unknown after reset; with every fclk stopped, no lane crossing decision and no `SAMPLE_COUNT` read unknown after reset, through enable, `CAPTURE_RESTART` and `START_COUNT` | passes with the fclks running (lane 7 disabled through reset) and with them stopped; the RTL before the fclk side's asynchronous clears fails the stopped run | `make four-state` (5 min) |
| sign-off | SIGNOFF PASS at both levels, both modes | lane: SIGNOFF FAIL with 24 passed (slack, clocks, slew); top: SIGNOFF FAIL with 22 passed (hold, clock slew; DRC and levels open) | runs 60 and 61 |

## Power

Power at the workload's activity (zero-delay simulation, TT), from the sign-off runs
of runs 60 and 61, by the classes of sign-off's power figures (clock tree cells and
clock gates, flip-flops, other cells, macros). The SRAMs' power is what their views
state, so every macro figure and the totals are estimates. The top's macro power
holds the eight lanes, each at the lane's own total.

| class | lane (mW) | top (mW) |
|---|---|---|
| clock | 4.87 | 3.12 |
| sequential | 10.11 | 3.78 |
| combinational | 7.50 | 1.38 |
| macros (SRAMs; at the top, the lanes too) | 60.27 | 717.96 |
| total | 82.75 | 726.24 |
| of which cell leakage | 1.08 | 1.05 |

## Open items

Every sign-off miss and own-check miss stands in `signoff/pending` with its figure and
cause. In short:

- No layout of the current flow has been signed off. Runs 60 and 61 were signed
  off as routed, because the lane's ECO stage did not finish: in run 60 its clock
  pass delayed 11 port leaves that stood 51.2 to 62.1 ps ahead of the mean, its hold
  repair then put in 645 buffers, and its incremental route of 1,026 nets stood at
  15,248 violations after one iteration. Each level therefore misses what its ECO
  stage repairs: the lane's setup, output setup, hold in both modes, port skew and
  signal slew, and the top's hold on `sym_ready`. The flow's answers (record 29)
  are untested by a layout: port clock chains of 8 and 11 stages (db30fe7's shorter
  chains had clocked the registers earlier, not later), a clock tree stage that
  repeats, and an ECO repair pass that routes every signal net again.
- The lane's detailed route stage can run without bound: in run 62 it kept 2 M3
  spacing violations from about its 29th iteration, and its 53rd iteration ran for
  more than 25 minutes. It writes its database only at its end.
- The global-route estimate puts the lane's clock mean 34 to 44 ps later at SS than
  extraction (runs 58 and 60), mostly on the root gate's long output wire, so the
  repairs before routing see port paths and port registers that far off. Run 62's
  global route stage read -137.4 ps on port paths after its incremental route; a
  second repair pass on those routes stalled in the incremental maze route and was
  taken out again (d6b818d).
- Clock slew at TT: 8 clock pins of the lane at 66.1 ps and one of the top at
  67.4 ps, against 60 ps. Not diagnosed.
- Item 5: insertion 675.0 ps at SS against 590 ps in every partition, and skew
  across partitions 163.3 ps at SS and 133.3 ps at FF against 100 ps, from the late
  lane registers (a falling-edge lockup latch the latest) against the early ones of
  another lane and of the top. The routed trunk comes out later than the clock-tree
  estimate. No clock-tree change was made for it.
- Flat timing (run 61, both levels without their ECO stage): setup -83.1 ps at SS
  and hold -30.0 ps at FF in functional mode, on the lane's own misses; shift mode
  passes.
- Top DRC: a 'tool:' row. Sign-off takes the kit's SRAMs as their LEF pins only where
  the top places them, not inside the lanes, whose GDS holds those cells empty. All
  markers lie on the lanes' SRAM pins, which `make drc-black-boxes` checks in its
  stead and passes (run 61, 3,498 and 64 markers).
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
  mutant draw of run 61 leaves four survivors outside control: the reciprocal's
  zero flag (the redundant flag above) and three that were not examined, a carry
  bit of the loop filter's adder, a bit of the tag queue's entries, and the sample
  FIFO's write enable with its reset and valid terms held at 1.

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
