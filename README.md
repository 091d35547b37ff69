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

The picture is the routed top level of run 38 before its ECO stage (eight lanes over
the south band with the CE stores and the engine beside the PLL keep-out), drawn by
`flow/image.tcl` and reduced to 1,270 pixels and 64 colours with ImageMagick. The
routed lane of run 37, with its SRAMs on the long edges, is in
`doc/images/fde_lane_final.png`.

**Status: not signed off.** The latest `make signoff` ran from a clean checkout of
commit d8b4cf0 with an empty `build/` (runs 37 and 38, record 23 in `runs/`), in
2 h 51 min through the ECO stage at both levels. Release 1.0 (below) stays on the
run of commit 378b93a.

- Lane: run 36, the ECO stage with its new clock leaf move (07b3dab) on the routed
  lane of run 33, is the lane's first `SIGNOFF PASS` (28 passed; setup +1.0 ps, hold
  +9.6 ps at FF, port skew 46.8 ps against 47.05 ps). The lane of `make signoff`
  (run 37) came out of synthesis in another cell order and placed differently, and
  its sign-off fails on two items: setup at SS by 4.4 ps (ECO hold buffers on
  `sym_ready`) and port skew at SS by 0.4 ps on the early side (the ungated port
  chain). Every other check passes.
- The flow at the head of `main` (fa75401, with its clock step reorganised in beb7fc4 without a change of result) adds an early side to the ECO's window
  and a setup margin to its hold repair. On run 37's routed lane (run 40) port skew
  then passes, and setup at SS (-1.2 ps) and hold at FF (-0.6 ps) miss narrowly. It
  has not been through `make signoff`.
- Top (run 38): slack in both modes at every corner (setup +3.5 ps, hold +4.6 ps),
  clocks, routing, LVS, IR, rtl, gatesim and power pass. Slew fails on one scan
  enable net (384.2 ps against 320 ps), the level check follows the lane, and DRC
  stays on its 'tool:' row, whose stand-in `make drc-black-boxes` passes.
- Own checks: four-state reset, scan shift through all 52 chains, floorplan, scan
  and Vt targets pass. The clock table meets item 4 in all eight lanes and fails
  item 5 (704.2 ps at SS against 590 ps). Flat timing fails (see Open items).

The figures below come from runs 37 and 38 unless a row names another run. Every
miss stands in `signoff/pending` with its figure and cause.

## RTL freeze

The RTL is frozen from commit 4b10d76. Synthesis of the frozen RTL gives 48,475
cells per lane and 9,104 um2 of cells and macros, which start at 52% in a lane of
79.812 x 236.25 um (core 17,509 um2). With eight lanes, 12 um channels and 5 um side
margins, the die is 732.3 x 288.3 um, 211,105 um2 (2.54:1). This outline is fixed as
a limit. Later RTL changes need a reason from a report, a review or a failing test.
The one change since is the output FIFO's drop rule (commit f65d0d5), for the
failing `ready_stall` run of review case R4.

## Targets and results

| item | target | result | from |
|---|---|---|---|
| clk_core | 941 ps at SS, 5% OCV, 28 ps uncertainty | lane: setup -4.4 ps at SS (2 endpoints), output setup +8.4 ps, hold +15.9, +10.7 and +9.6 ps at SS, TT and FF in functional mode, all met in shift mode (run 37; run 36 met setup at +1.0 ps); top: setup +3.5 ps, hold +14.8 ps in functional and +4.6 ps in shift mode at FF, met at every corner (run 38) | runs 36 to 38, `signoff run` |
| throughput (goal) | at least 880 Msym/s per lane | 880.28 Msym/s | testbench, workload |
| latency, item 10 | at most 700 cycles | 681.3 cycles | testbench, workload |
| decision loop, item 10 | at most 6 cycles | 6 cycles (symbol k uses the phasor of k-4) | tracker unit bench |
| word width W | 9 to 11, nearest 30,000 cells per lane | W = 9 | run 1 |
| lane cells | 30,000 planned, 60,000 ceiling | 48,339 after synthesis | run 37 |
| top cells | 16,000 planned, 32,000 ceiling | 19,682 after synthesis | run 38 |
| outline, item 7 | about 5:2, 52% start in the lanes, channels at most 12 um | 732.3 x 288.3 um (211,105 um2, 2.54:1), 52.0% start, 58% routed, 11.96 um channels; die-area goals pass at both levels | runs 15 and 16, floorplan checks |
| keep-out, item 7 | 40 x 30 um, 20 um right of centre, no cell or wire | clear on the final database | `make check-floorplan-top` |
| routing layers, item 7 | lanes to M5, top to M7 | nothing above M5 in the lane, above M7 at the top | floorplan checks |
| SLVT, item 8 | at most 35% of cells | 0.8% in the lane, 0.0% at the top | `make check-vt-lane check-vt-top`, runs 37 and 38 |
| scan | chains of at most 1,500 flops | lane 6 chains of at most 1,345 flops, top 4 of at most 1,116; all 52 chains shift on the final netlists | `make scan-shift-lane scan-shift-top`, runs 37 and 38 |
| mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 20 of 20, top 26 of 30 and 18 of 20; the two surviving top control mutants are argued in `tb/README.rst` | `signoff run`, runs 37 and 38 |
| coverage | 90% of lines and branches | 100% at both levels, with three reasoned exclusions | `signoff run`, runs 37 and 38 |
| item 4 (fclk) | insertion at most 350 ps, capture skew 50 ps, top route 15 ps | 212.5 ps, 38.6 ps, 10.0 ps at SS; 119.4, 22.8, 6.9 ps at FF; all eight lanes pass | `make clock-table`, run 38 |
| item 5 (clk_core) | insertion at most 590 ps, skew 100 ps across partitions | 704.2 ps (fails in every partition; 695.9 ps in run 34), 60.9 ps at SS; 481.6 ps, 63.8 ps at FF | `make clock-table`, run 38 |
| R10 (balance) | top's registers within 50 ps of the lanes' mean | 6.1 ps at SS and 38.6 ps at FF, from the partitions' mean latencies | `make clock-table`, run 38 |
| item 9 (static IR drop) | 1.0% lane, 2.0% top | lane 0.41% (VDD) and 0.42% (VSS); top 0.73% (VDD), 1.11% (VSS) with every lane at its full power (estimates, SRAM power as stated) | runs 37 and 38, `signoff run` |
| flat timing | no violation at SS and FF | functional mode: setup -59.5 ps at SS (a scan input of lane 6 timed in functional mode; `sym_ready` into lanes 4 to 7 down to -19.2 ps), hold -7.2 ps at FF (`sym_ready` into lanes 0 to 2); shift mode met | `make flat-timing`, run 38 on run 37's lane |
| four-state reset | no control output unknown after reset | passes, lane 7 disabled through reset | `make four-state`, run 38 |
| sign-off | SIGNOFF PASS at both levels, both modes | lane: SIGNOFF PASS with 28 passed on run 33's layout (run 36); SIGNOFF FAIL with 25 passed in `make signoff`, setup and port skew at SS failing (run 37); top: SIGNOFF FAIL with 25 passed, slew and levels failing, DRC open (run 38) | runs 36 to 38 |

## Power

Power at the workload's activity (zero-delay simulation, TT), from the sign-off runs
of runs 37 and 38, by the classes of sign-off's power figures (clock tree cells and
clock gates, flip-flops, other cells, macros). The SRAMs' power is what their views
state, so every macro figure and the totals are estimates. The top's macro power
holds the eight lanes, each at the lane's own total.

| class | lane (mW) | top (mW) |
|---|---|---|
| clock | 4.81 | 3.13 |
| sequential | 10.11 | 3.78 |
| combinational | 7.50 | 1.39 |
| macros (SRAMs; at the top, the lanes too) | 60.27 | 717.39 |
| total | 82.68 | 725.69 |
| of which cell leakage | 1.08 | 1.05 |

## Open items

Every sign-off miss and own-check miss stands in `signoff/pending` with its figure and
cause. In short:

- Lane timing and port skew in `make signoff` (run 37): setup -4.4 ps at SS on
  `sym_ready` into the output FIFO, where the ECO's hold buffers, placed on estimated
  wires, cost setup once routed, and port skew 47.4 ps at SS against 47.05 ps on the
  early side (registers on the ungated port chain, `start_count[13]` the worst, design review case
  C13). The late side, the lane's only miss in run 33, is fixed by the ECO's clock
  leaf move (run 36, `SIGNOFF PASS`). The flow at the head adds the window's early
  side (run 40: port skew met, setup -1.2 ps, hold -0.6 ps at FF). The ECO session
  times every net it edits without parasitics, which explains the hold miss of run
  40. Placement estimates for those nets (run 41) made the hold repair insert 586
  buffers and were dropped; routing and extracting them first is the next fix.
- Top slew (run 38): 384.2 ps on the ten SE pins of one scan enable net in the
  engine, which the ECO's slew repair passed over. Run 34 met slew.
- Clock insertion (item 5): 704.2 ps at SS against 590 ps in every partition (run
  38; 695.9 ps in run 34, 696.6 ps in run 27, 666.9 ps in run 21, 685.8 ps in run 13,
  757.5 ps in run 11). The routed trunk comes out later than the clock-tree estimate.
  No new attempt was made in record 23.
- Flat timing (run 38): setup -59.5 ps at SS on scan inputs of lanes 6 and 7 timed in
  functional mode and down to -19.2 ps on `sym_ready`, and hold -7.2 ps at FF on
  `sym_ready`. Each level meets its own budget. The lane's views are written by
  `write_timing_model`, which ignores the lane's derates and writes scalar check
  arcs at its driving cells' slew, so the top is optimistic across the boundary
  (on run 34's worst path, 54 ps of slew and 23 ps of derate, record 23). A slew
  limit on the views' inputs was tried to global routing (run 39) and not committed.
- Top DRC: a 'tool:' row. Sign-off takes the kit's SRAMs as their LEF pins only where
  the top places them, not inside the lanes, whose GDS holds those cells empty. All
  markers lie on the lanes' SRAM pins, which `make drc-black-boxes` checks in its
  stead and passes (run 38, 64 and 3,472 markers; tried again alone on run 34 with
  the same 72 and 3,602).
- The top's level check, which follows the lane's verdict.
- The review of the changed clock and power plan left cases C1, C2, C3 and C5 open,
  that of the lane's port branches cases C7 to C10 and C13 to C15, and that of the
  ECO's clock leaf move case C17 (shift hold is not repaired after the move) and the
  parasitics part of C16 and C18; see the design review.
- A clean checkout does not always repeat the lane's synthesis netlist in the same
  cell order (run 37 against run 33, same cells), so `make signoff` need not repeat
  an earlier lane run. The cause was not found.
- Weaknesses found and left: symbols that arrive back to back (seen in a probe in a
  shifted random-ready run) leave the output FIFO 14 lossless cycles of `sym_ready`
  low, not 16. At the read side's pair pattern 16 cycles are lossless from any start
  cycle (`ready_stall`). The engine's zero-denominator flag is redundant, the
  aligner's position counter is used only for its first start, and a `START_COUNT`
  write before the lane's fclk has ever run depends on the power-up state of the
  fclk side. Some mutants survive for these reasons. Paths through an SRAM rest on
  its typical-only view and are estimates. `tb/run_bench.sh` exits with 0 on `BENCH
  FAIL`, so a run by hand must be judged by its printed verdict; sign-off and CI
  judge the verdict line. The ECO's hold repair reported fewer buffers (RSZ-0032)
  than its change list held on the top of run 34 (4 against 322) and on the lane of
  run 37 (1 against 85), which was not explained. The lane's shift-mode hand-off
  read-back shows hold misses on its stat outputs (-75.6 ps at SS, -82.3 ps at FF in
  run 37) where sign-off passes.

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
(record 22). The later `make signoff` of record 23 built and read back its own
hand-off views too. It is not a release, since its lane fails one item more. Each miss, its best figure and its cause is in `signoff/pending`.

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
| `make signoff` | both levels from a clean checkout to GDS through the ECO stage, then `signoff run` at both levels, every own check, and the hand-off views (about 3 hours on 15 cores) |
| `make handoff`, `make handoff-readback` | the hand-off views of both levels in `build/handoff/`, and each read back once as the chip would read it |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets |
| `make four-state`, `make scan-shift-lane`, `make scan-shift-top` | four-state reset and scan shift through every chain |
| `make check-vt-lane`, `make check-vt-top` | SLVT share (`CHECK_STAGE=7_eco` for the final databases) |
| `make flat-timing`, `make clock-table` | flat timing of the whole chip in sta, and the table of items 4 and 5 |
| `make drc-black-boxes` | stand-in for the top's DRC at the lanes' SRAM pins (a 'tool:' row): every marker of a failing rule in sign-off's DRC report must lie on a pin of an SRAM inside a lane; `make drc-black-boxes-bad` shows it failing |

Each own check has a `-bad` target that runs it on a bad input from `tests/cases/`
and passes only when the check fails there for the intended reason.

`build/` is meant to be a link to a folder outside the checkout. Documents are in
`doc/`: the plan (the specification), the interface note, the design review and the
integration notes. `runs/` holds the run table and the record of each run that
decided something, and `runs/signoff.csv` the figures of the recorded sign-off runs.
