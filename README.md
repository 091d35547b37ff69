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

The picture is the routed top level of run 34 before its ECO stage (eight lanes over
the south band with the CE stores and the engine beside the PLL keep-out), drawn by
`flow/image.tcl` and scaled to 1,270 pixels with ImageMagick. The routed lane of run
33, with its SRAMs on the long edges, is in `doc/images/fde_lane_final.png`.

**Status: not signed off.** Release 1.0 rests on one `make signoff` from a clean
checkout of commit 378b93a with an empty `build/` (runs 33 and 34, record 22 in
`runs/`), through the ECO stage at both levels. It is the first full run on the
output FIFO's drop rule of commit f65d0d5.

- Lane (run 33): every timing and electrical limit is met at SS, TT and FF in both
  modes (setup +0.8 ps, output setup +10.4 ps, hold +9.5 ps at FF, clock pin slew
  46.2 ps at TT). `SIGNOFF FAIL` on one item: port skew at SS, 49.4 ps against
  47.05 ps, on the 15 stat output registers that the tree builder's ungated branch
  clocks late. The sign-off run also failed on five pending slack rows that the run
  made stale, since removed. IR, DRC, LVS, rtl, equivalence and gatesim pass.
- Top (run 34): every timing, electrical, clock, routing, LVS, IR, rtl, gatesim and
  power check passes, in both modes at every corner (setup +3.6 ps, hold +12.8 ps).
  What is left is the DRC 'tool:' row, whose stand-in `make drc-black-boxes` passes,
  and the level check, which follows the lane's verdict. The TT clock pin slew of
  run 27 is gone with the leaf split of commit 378b93a. The run also failed on four
  pending rows that it made stale, since removed.
- Own checks: four-state reset, scan shift through all 52 chains, floorplan, scan
  and Vt targets pass. The clock table meets item 4 in all eight lanes and fails
  item 5 (695.9 ps at SS against 590 ps). Flat timing fails (see Open items).

The figures below come from runs 33 and 34 unless a row names another run. Every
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
| clk_core | 941 ps at SS, 5% OCV, 28 ps uncertainty | lane: setup +0.8 ps, output setup +10.4 ps, hold +16.7, +11.7 and +9.5 ps at SS, TT and FF in functional mode, all met in shift mode (run 33); top: setup +3.6 ps, hold +12.8 ps, met in both modes at every corner (run 34) | runs 33 and 34, `signoff run` |
| throughput (goal) | at least 880 Msym/s per lane | 880.28 Msym/s | testbench, workload |
| latency, item 10 | at most 700 cycles | 681.3 cycles | testbench, workload |
| decision loop, item 10 | at most 6 cycles | 6 cycles (symbol k uses the phasor of k-4) | tracker unit bench |
| word width W | 9 to 11, nearest 30,000 cells per lane | W = 9 | run 1 |
| lane cells | 30,000 planned, 60,000 ceiling | 48,339 after synthesis | run 33 |
| top cells | 16,000 planned, 32,000 ceiling | 19,682 after synthesis | run 34 |
| outline, item 7 | about 5:2, 52% start in the lanes, channels at most 12 um | 732.3 x 288.3 um (211,105 um2, 2.54:1), 52.0% start, 58% routed, 11.96 um channels; die-area goals pass at both levels | runs 15 and 16, floorplan checks |
| keep-out, item 7 | 40 x 30 um, 20 um right of centre, no cell or wire | clear on the final database | `make check-floorplan-top` |
| routing layers, item 7 | lanes to M5, top to M7 | nothing above M5 in the lane, above M7 at the top | floorplan checks |
| SLVT, item 8 | at most 35% of cells | 0.7% in the lane, 0.0% at the top | `make check-vt-lane check-vt-top`, runs 33 and 34 |
| scan | chains of at most 1,500 flops | lane 6 chains of at most 1,345 flops, top 4 of at most 1,116; all 52 chains shift on the final netlists | `make scan-shift-lane scan-shift-top`, runs 33 and 34 |
| mutants | 26 of 30, 14 of 20 | lane 29 of 30 and 20 of 20, top 26 of 30 and 18 of 20; the two surviving top control mutants are argued in `tb/README.rst` | `signoff run`, runs 33 and 34 |
| coverage | 90% of lines and branches | 100% at both levels, with three reasoned exclusions | `signoff run`, runs 33 and 34 |
| item 4 (fclk) | insertion at most 350 ps, capture skew 50 ps, top route 15 ps | 208.8 ps, 37.1 ps, 10.1 ps at SS; 117.9, 19.3, 6.9 ps at FF; all eight lanes pass | `make clock-table`, run 34 |
| item 5 (clk_core) | insertion at most 590 ps, skew 100 ps across partitions | 695.9 ps (fails in every partition; 696.6 ps in run 27), 24.1 ps at SS; 473.3 ps, 59.1 ps at FF | `make clock-table`, run 34 |
| R10 (balance) | top's registers within 50 ps of the lanes' mean | 4.6 ps at SS and 46.1 ps at FF, from the partitions' mean latencies | `make clock-table`, run 34 |
| item 9 (static IR drop) | 1.0% lane, 2.0% top | lane 0.41% on both nets; top 0.73% (VDD), 1.11% (VSS) with every lane at its full power (estimates, SRAM power as stated) | runs 33 and 34, `signoff run` |
| flat timing | no violation at SS and FF | functional mode: setup -34.9 ps at SS (a scan input of lane 7 timed in functional mode) and -6.1 ps (sym0_ready into lane 0), hold met; shift mode met | `make flat-timing` with commit 68d26f2's script, run 34 on run 33's lane |
| four-state reset | no control output unknown after reset | passes, lane 7 disabled through reset | `make four-state`, run 34 |
| sign-off | SIGNOFF PASS at both levels, both modes | lane: SIGNOFF FAIL with 25 passed, port skew at SS failing (run 33); top: SIGNOFF FAIL with 23 passed, DRC and levels open; in both runs every other failure was a pending row that the run made stale, since removed (run 34) | runs 33 and 34 |

## Power

Power at the workload's activity (zero-delay simulation, TT), from the sign-off runs
of runs 33 and 34. The classes are summed from sign-off's table of instance power by
cell (clock tree cells and clock gates, flip-flops, other cells), and the macro row
is the sign-off total less those, since it adds the SRAMs' stated power to their
views. The SRAMs' power is what their views state, so every macro figure and the
totals are estimates. The top's macro power holds the eight lanes, each at the lane's
own total.

| class | lane (mW) | top (mW) |
|---|---|---|
| clock | 4.81 | 3.08 |
| sequential | 10.11 | 3.79 |
| combinational | 7.50 | 1.40 |
| macros (SRAMs; at the top, the lanes too) | 60.28 | 717.53 |
| total | 82.70 | 725.80 |
| of which cell leakage | 1.08 | 1.05 |

## Open items

Every sign-off miss and own-check miss stands in `signoff/pending` with its figure and
cause. In short:

- Lane port skew at SS (run 33): 49.4 ps against 47.05 ps on the 15 stat output
  registers, which the tree builder's ungated branch clocks late (design review case
  C14). The lane's only sign-off miss. Run 35 put them on four more BUFx12f after the ungated port
  chain, but its detailed route stuck at one violation and was stopped, and the change
  is reverted (record 22).
- Clock insertion (item 5): 695.9 ps at SS against 590 ps in every partition (run
  34; 696.6 ps in run 27, 666.9 ps in run 21, 685.8 ps in run 13, 757.5 ps in run
  11). The routed trunk comes out later than the clock-tree estimate. Wider trunk
  wires, an estimate that matches the routed trunk, or the lane's clock entry moved
  to its centre are the next attempts.
- Flat timing (run 34, with the reference-pin fix of commit 68d26f2): setup -34.9 ps
  at SS on a scan input of lane 7 timed in functional mode, and -6.1 ps on
  `sym0_ready` into lane 0. Each level meets its own budget. The lane's timing views
  carry neither its OCV nor the slew at its input pins, so the top's timing is
  optimistic across the lane boundary (up to 69.4 ps on run 27). Hold passes in both
  modes. The flat check that `make signoff` ran used the script before that fix and
  also failed hold.
- Top DRC: a 'tool:' row. Sign-off takes the kit's SRAMs as their LEF pins only where
  the top places them, not inside the lanes, whose GDS holds those cells empty. All
  markers lie on the lanes' SRAM pins, which `make drc-black-boxes` checks in its
  stead and passes (run 34, the same 3,602 and 72 markers as in runs 16, 19 and 27).
- The top's level check, which follows the lane's verdict.
- The top's ECO route (run 34) ended with 109 violations in the router's own check,
  75 of them on clock nets with their non-default rule. Sign-off's routing and LVS
  checks find no short, no spacing violation and no open. The second route round
  starts from the wires of the stopped first one, which is the likely cause.
- The review of the changed clock and power plan left cases C1, C2, C3 and C5 open,
  and that of the lane's port branches cases C7 to C10 and C13 to C15 (the ungated
  port chain of runs 26 and 29, reviewed this time); see the design review.
- Weaknesses found and left: symbols that arrive back to back (seen in a probe in a
  shifted random-ready run) leave the output FIFO 14 lossless cycles of `sym_ready`
  low, not 16. At the read side's pair pattern 16 cycles are lossless from any start
  cycle (`ready_stall`). The engine's zero-denominator flag is redundant, the
  aligner's position counter is used only for its first start, and a `START_COUNT`
  write before the lane's fclk has ever run depends on the power-up state of the
  fclk side. Some mutants survive for these reasons. Paths through an SRAM rest on
  its typical-only view and are estimates. `tb/run_bench.sh` exits with 0 on `BENCH
  FAIL`, so a run by hand must be judged by its printed verdict; sign-off and CI
  judge the verdict line. The ECO's hold repair reports fewer buffers (RSZ-0032) than
  its change list holds on the top (4 against 322), which was not explained.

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
(record 22). Each miss, its best figure and its cause is in `signoff/pending`.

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
