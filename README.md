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

The picture is the routed top level of run 46 before its ECO stage (eight lanes over
the south band with the CE stores and the engine beside the PLL keep-out), drawn by
`flow/image.tcl` and reduced to 1,270 pixels and 64 colours with ImageMagick. The
routed lane of run 45, with its SRAMs on the long edges, is in
`doc/images/fde_lane_final.png`.

**Status: not signed off.** The latest `make signoff` that ran to its end is that of
commit c9781e8, from a clean checkout with an empty `build/` (runs 45 and 46, record
24 in `runs/`), in 3 h 39 min through the ECO stage at both levels. Release 1.0
(below) stays on the run of commit 378b93a. The flow at the head of `main` differs
from c9781e8 in these commits, judged on single levels in records 25 and 26 and none
yet in a full `make signoff`:

- 59576ab: the ECO's setup repair works to an 8 ps margin at both levels, and the
  top's hold repair keeps 10 ps of setup. On run 46's routed top (run 49) sign-off's
  slack and electrical items pass (setup +6.8 ps at SS, where run 46 missed by
  0.4 ps). On run 51's routed lane (run 52) the lane's ECO met setup by 5.3 ps and
  hold by 8.5 ps, and a full lane sign-off gave SIGNOFF PASS with 28 passed, on a lane
  that is not part of a full run.
- 688e2c8 and 36930d0: the lane's timing views carry the lane's derates on every
  check arc, and a 320 ps slew limit on every input pin. The top built on them (run
  53) passes sign-off's slack and electrical items (setup +8.8 ps at SS), and flat
  setup improves from -31.0 ps to -5.7 ps, while flat hold at FF misses by 2.3 ps.
- 4ccac3b, 9ec0481 and record 26's commit: the views leave the clock-to-output arcs
  as written, since the top's SDC derates the lanes' cell delays too, and their hold
  arcs are timed again at the slowest clock edge at the lane pins of the extracted
  top of run 57 (73 ps on `clk_core` at SS, 69 ps at FF), which adds 5.8 to 6.8 ps at
  FF. In run 57, a top to its routed database on views of that kind, flat hold at the
  lane inputs is met (+3.6 ps) and `sym7_ready` misses flat setup by 3.3 ps.
- 007f82e: the ECO route stops at 30 iterations at the lane (10 at the top) and
  routes the nets of any violations left again, in up to three rounds. In run 55 the
  rounds did not clear the three violations that the lane's route kept against the
  supplies on M3, so the lane's ECO is not clean on this flow.

Three starts of `make signoff` were stopped. Runs 50 and 51 (59576ab) stalled in the
lane's detailed route and were stopped in the lane's ECO stage. Run 54 (19c079b)
routed the lane clean in 37 minutes, but its ECO route kept 3 violations from its
28th iteration on and one late iteration ran over 20 minutes. Between the runs the
lane's placement and clock tree did not repeat exactly, so the lane's flow does not
repeat from placement on.

The last full run gave:

- Lane (run 45): SIGNOFF FAIL with 26 passed. The one miss is setup at SS by 2.6 ps
  on three internal paths into the weighting's product sums, through cells that the
  ECO's repairs placed on estimated wires. Port skew passes (39.9 ps against
  47.05 ps), and so do hold at every corner and every other check.
- Top (run 46): SIGNOFF FAIL with 25 passed. Setup at SS misses by 0.4 ps on
  `sym0_ready` into lane 0, through a hold buffer that the top's ECO added without
  setup margin. The level check follows the lane, and DRC stays on its 'tool:' row,
  whose stand-in `make drc-black-boxes` passes.
- Own checks: four-state reset, scan shift through all 52 chains, floorplan, scan
  and Vt targets pass. The clock table meets item 4 in all eight lanes and R10, and
  fails item 5 (701.3 ps at SS against 590 ps). Flat timing meets hold and fails
  setup at SS by 31.0 ps (see Open items).

The figures below come from runs 45 and 46 unless a row names another run. Every
miss of the last full run stands in `signoff/pending` with its figure and cause.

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
| clk_core | 941 ps at SS, 5% OCV, 28 ps uncertainty | lane: setup -2.6 ps at SS (3 endpoints), hold met at every corner in both modes (+7.6 ps at FF), met on run 37's layout by the same flow (run 42); top: setup -0.4 ps at SS (1 endpoint), hold met at every corner in both modes (run 46) | runs 42, 45 and 46, `signoff run` |
| throughput (goal) | at least 880 Msym/s per lane | 880.28 Msym/s | testbench, workload |
| latency, item 10 | at most 700 cycles | 681.3 cycles | testbench, workload |
| decision loop, item 10 | at most 6 cycles | 6 cycles (symbol k uses the phasor of k-4) | tracker unit bench |
| word width W | 9 to 11, nearest 30,000 cells per lane | W = 9 | run 1 |
| lane cells | 30,000 planned, 60,000 ceiling | 48,339 after synthesis | run 45 |
| top cells | 16,000 planned, 32,000 ceiling | 19,682 after synthesis | run 46 |
| outline, item 7 | about 5:2, 52% start in the lanes, channels at most 12 um | 732.3 x 288.3 um (211,105 um2, 2.54:1), 52.0% start, 58% routed, 11.96 um channels; die-area goals pass at both levels | runs 15 and 16, floorplan checks |
| keep-out, item 7 | 40 x 30 um, 20 um right of centre, no cell or wire | clear on the final database | `make check-floorplan-top` |
| routing layers, item 7 | lanes to M5, top to M7 | nothing above M5 in the lane, above M7 at the top | floorplan checks |
| SLVT, item 8 | at most 35% of cells | 0.7% in the lane, 0.0% at the top | `make check-vt-lane check-vt-top`, runs 45 and 46 |
| scan | chains of at most 1,500 flops | lane 6 chains of at most 1,345 flops, top 4 of at most 1,116; all 52 chains shift on the final netlists | `make scan-shift-lane scan-shift-top`, runs 45 and 46 |
| mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 20 of 20, top 26 of 30 and 19 of 20 (18 of 20 in run 38); the surviving top control mutants are argued in `tb/README.rst` | `signoff run`, runs 45 and 46 |
| coverage | 90% of lines and branches | 100% at both levels, with three reasoned exclusions | `signoff run`, runs 45 and 46 |
| item 4 (fclk) | insertion at most 350 ps, capture skew 50 ps, top route 15 ps | 210.8 ps, 42.1 ps, 9.0 ps at SS; 118.1, 23.1, 6.2 ps at FF; all eight lanes pass | `make clock-table`, run 46 |
| item 5 (clk_core) | insertion at most 590 ps, skew 100 ps across partitions | insertion 701.3 ps at SS (fails in every partition; 704.2 ps in run 38) and 481.0 ps at FF; skew FIGURE ps at SS and FIGURE ps at FF | `make clock-table`, run 46 (skew: run FIGURE) |
| R10 (balance of means) | top's registers within 50 ps of the lanes' mean | 4.6 ps at SS and 45.8 ps at FF | `make clock-table`, run 46 |
| item 9 (static IR drop) | 1.0% lane, 2.0% top | lane 0.41% (VDD) and 0.42% (VSS); top 0.73% (VDD), 1.11% (VSS) with every lane at its full power (estimates, SRAM power as stated) | runs 45 and 46, `signoff run` |
| flat timing | no violation at SS and FF | functional mode: setup -31.0 ps at SS (a scan input of lane 7 timed in functional mode; `sym_ready` into lanes 0 to 3 down to -19.8 ps), hold met (+5.2 ps at FF); shift mode met. With the derated views of 688e2c8 and 36930d0 (run 53, top only): setup -5.7 ps at SS, hold -2.3 ps at FF, shift hold -1.9 ps at FF | `make flat-timing`, runs 46 and 53 on run 45's lane |
| four-state reset | no control output unknown after reset; with every fclk stopped, no lane crossing decision and no `SAMPLE_COUNT` read unknown after reset, through enable, `CAPTURE_RESTART` and `START_COUNT` | passes with the fclks running (lane 7 disabled through reset) and with them stopped; the RTL before the fclk side's asynchronous clears fails the stopped run | `make four-state` (5 min) |
| sign-off | SIGNOFF PASS at both levels, both modes | lane: SIGNOFF FAIL with 26 passed, setup at SS failing (run 45; run 36 passed on run 33's layout); top: SIGNOFF FAIL with 25 passed, setup at SS and levels failing, DRC open (run 46) | runs 36, 45 and 46 |

## Power

Power at the workload's activity (zero-delay simulation, TT), from the sign-off runs
of runs 45 and 46, by the classes of sign-off's power figures (clock tree cells and
clock gates, flip-flops, other cells, macros). The SRAMs' power is what their views
state, so every macro figure and the totals are estimates. The top's macro power
holds the eight lanes, each at the lane's own total.

| class | lane (mW) | top (mW) |
|---|---|---|
| clock | 4.80 | 3.15 |
| sequential | 10.11 | 3.78 |
| combinational | 7.50 | 1.38 |
| macros (SRAMs; at the top, the lanes too) | 60.27 | 717.41 |
| total | 82.69 | 725.73 |
| of which cell leakage | 1.08 | 1.05 |

## Open items

Every sign-off miss and own-check miss stands in `signoff/pending` with its figure and
cause. In short:

- Setup at SS in `make signoff` (runs 45 and 46): the lane misses by 2.6 ps on
  `ce_data[33]` into the weighting's product sums and the top by 0.4 ps on
  `sym0_ready` into lane 0. Both paths run through cells that the ECO's repair pass
  placed on estimated wires, which cost setup once routed (design review case C16).
  The ECO's setup margin of 59576ab met the top's on run 46's layout (run 49).
  The same margin gave the lane SIGNOFF PASS on run 51's routed lane (run 52). A threshold voltage swap alone on the routed lane met setup (+4.5 ps,
  run 47) but dropped the swapped cells' wires, so it is not in the flow.
- The lane's flow does not repeat exactly from placement on: two flops were mirrored
  apart after `optimize_mirroring` in run 50, and the clock tree stage of run 51 differs
  from run 45's on the same placement. Run 50's detailed route then stalled at one
  violation. The cause was not found.
- The lane's ECO route kept 283 violations in the router's own check around the
  edited clock nets in run 45 and ran all 64 iterations on them (the stage took 67
  minutes); sign-off's routing, DRC and LVS find none on the written database. The
  top's ECO route kept 96 in the same way in run 46 and none in run 53. In run 54 it
  kept 3 from its 28th iteration on, and one late iteration ran over 20 minutes. From
  007f82e the route stops at 30 iterations and routes the nets of what is left again,
  which in run 55 left the same three nets at 9 violations against VDD and VSS.
- Clock insertion (item 5): 701.3 ps at SS against 590 ps in every partition (run
  46; 704.2 ps in run 38, 695.9 ps in run 34, 696.6 ps in run 27, 666.9 ps in run 21,
  685.8 ps in run 13, 757.5 ps in run 11). The routed trunk comes out later than the
  clock-tree estimate. No new attempt was made in records 23 to 25.
- Flat timing: setup -31.0 ps at SS in run 46, on lane 7's scan inputs timed in
  functional mode and on `sym_ready` into lanes 0 to 3. The gap to the levels was
  traced path by path (record 25): the lane's views left out the lane's derates
  (25 to 31 ps a path) and any slew limit at the lane's pins (a 579 ps edge on lane
  7's `scan_in[4]` cost 94 ps inside the lane). With both in the views (run 53, not
  yet a full run), flat setup is -5.7 ps, from edges under the limit that the scalar
  arcs do not see, and flat hold at FF misses by 2.3 ps on `sym0_ready`, since the
  views took a sharp `clk_core` edge; shift-mode hold misses by 1.9 ps at the
  top's own `scan_in[18]` register, which the ECO does not repair in that mode. The
  view writer's two guards fail on their bad cases in `make view-derate-bad`. From
  4ccac3b the views leave the clock-to-output arcs as written, and the hand-off
  models carry the same check derates. The views' hold arcs hold the top's slowest
  clock edge at the lane pins, from run 57's extracted top. None of these has been
  through a full run.
- The top's `clk_core` edge is slow: in run 57's extracted top the trunk buffer
  ahead of each lane pair receives 162 to 174 ps and the lane pins 42 to 73 ps, at
  every corner, which adds to item 5's insertion.
- Top DRC: a 'tool:' row. Sign-off takes the kit's SRAMs as their LEF pins only where
  the top places them, not inside the lanes, whose GDS holds those cells empty. All
  markers lie on the lanes' SRAM pins, which `make drc-black-boxes` checks in its
  stead and passes (run 46, 64 and 3,498 markers).
- The top's level check, which follows the lane's verdict.
- The review of the changed clock and power plan left cases C1, C2, C3 and C5 open,
  that of the lane's port branches cases C7 to C10 and C13 to C15, and that of the
  ECO's clock leaf move case C17 (shift hold is not repaired after the move) and the
  part of C16 on the repair pass's own cells; see the design review.
- Weaknesses found and left: the engine's zero-denominator flag is redundant, and
  the aligner's position counter is used only for its first start. Some mutants
  survive for these reasons. Paths through an SRAM rest on
  its typical-only view and are estimates. `tb/run_bench.sh` exits with 0 on `BENCH
  FAIL`, so a run by hand must be judged by its printed verdict; sign-off and CI
  judge the verdict line. The ECO's hold repair reported fewer buffers (RSZ-0032)
  than its change list held on the top of runs 34 and 46 and on the lane of run 37,
  which was not explained. The lane's shift-mode hand-off read-back shows hold misses
  on its stat outputs (-79.4 ps at SS, -84.3 ps at FF in run 45) where sign-off
  passes. In run 42 the ECO stage's `tee -variable` failed after two routes in one
  session, which was not explained; the stage no longer uses it there.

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
