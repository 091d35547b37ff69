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

The picture is the routed top level of run 27 (eight lanes over the south band with
the CE stores and the engine beside the PLL keep-out), drawn by `flow/image.tcl` and
scaled to 1,270 pixels with ImageMagick. The routed lane of run 25, with its SRAMs on
the long edges, is in `doc/images/fde_lane_final.png`, scaled the same way.

**Status: not signed off.** Release 1.0 rests on one `make signoff` run from a clean
checkout of commit 4e45b8a (runs 15 and 16, record 15 in `runs/`), with `SIGNOFF
FAIL` at both levels. The lane of record is now run 25 (commit cefabbb, record 19)
and the top of record run 27 (commit a759406, on run 25's lane, record 20). Both
were built from the frozen RTL of 4b10d76, before the output FIFO's drop rule
changed (commit f65d0d5), and neither comes from `make signoff`.

- Lane (run 25): `SIGNOFF FAIL` on slack (output setup -30.5 ps on ce_data[25],
  internal setup -3.2 ps, hold -8.5, -8.2 and -11.5 ps at SS, TT and FF) and clocks
  (port skew 64.7 ps against 47.05 ps at SS). The band inputs, slew, shift-mode hold,
  IR, DRC, LVS and rtl pass. Run 29 (commit 6cab3e6, record 21), with the ungated
  port registers on ten buffers of their own, meets port skew at every corner and
  fails only slack, by -11.7 ps (ce_data[25]), -7.6 ps (internal) and up to -10.0 ps
  of hold on control inputs. The top has not been built on run 29's lane yet.
- Top (run 27): hold, routing (no router violation), rtl (the reciprocal's registers
  kept), LVS, IR, gate simulation, bench, coverage and power pass. It misses setup by
  3.6 ps and output setup by 11.5 ps on lane 7's scan paths, slew on 3 pins (331.5 ps
  against 320 ps) and clock pin slew at TT on 2 pins (62.8 ps against 60 ps). The DRC
  'tool:' row and the level check, which follows the lane's verdict, stay open. The
  ECO stage on it (run 32, record 21) meets setup, hold and slew at sign-off and
  routes clean, leaving the two clock pins at TT.

The figures below come from runs 25 and 27 unless a row names another run. Every
miss stands in `signoff/pending`, the lane's with run 29's figures, since that is
the lane flow on main, and the top's with run 27's.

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
| clk_core | 941 ps at SS, 5% OCV, 28 ps uncertainty | lane: setup -3.2 ps on 1 internal path, output setup -30.5 ps on ce_data[25], hold -8.5, -8.2 and -11.5 ps at SS, TT and FF (run 25); top: setup -3.6 ps and output setup -11.5 ps on lane 7's scan paths, hold met in both modes at every corner (run 27) | runs 25 and 27, `signoff run` |
| throughput (goal) | at least 880 Msym/s per lane | 880.28 Msym/s | testbench, workload |
| latency, item 10 | at most 700 cycles | 681.3 cycles | testbench, workload |
| decision loop, item 10 | at most 6 cycles | 6 cycles (symbol k uses the phasor of k-4) | tracker unit bench |
| word width W | 9 to 11, nearest 30,000 cells per lane | W = 9 | run 1 |
| lane cells | 30,000 planned, 60,000 ceiling | 48,475 after synthesis | run 15 |
| top cells | 16,000 planned, 32,000 ceiling | 19,682 after synthesis | run 27 |
| outline, item 7 | about 5:2, 52% start in the lanes, channels at most 12 um | 732.3 x 288.3 um (211,105 um2, 2.54:1), 52.0% start, 58% routed, 11.96 um channels; die-area goals pass at both levels | runs 15 and 16, floorplan checks |
| keep-out, item 7 | 40 x 30 um, 20 um right of centre, no cell or wire | clear on the final database | `make check-floorplan-top` |
| routing layers, item 7 | lanes to M5, top to M7 | nothing above M5 in the lane, above M7 at the top | floorplan checks |
| SLVT, item 8 | at most 35% of cells | 0.7% in the lane, 0.0% at the top | `make check-vt-lane check-vt-top`, runs 25 and 27 |
| scan | chains of at most 1,500 flops | lane 6 chains of at most 1,345 flops, top 4 of at most 1,116; all 52 chains shift on the final netlists | `make scan-shift-lane scan-shift-top`, run 27 on run 25's lane |
| mutants | 26 of 30, 14 of 20 | pass at both levels; the two surviving top control mutants are argued in `tb/README.rst` | `signoff run`, runs 15 and 16 |
| coverage | 90% of lines and branches | 100% at both levels, with three reasoned exclusions | `signoff run`, runs 15 and 16 |
| item 4 (fclk) | insertion at most 350 ps, capture skew 50 ps, top route 15 ps | 220.3 ps, 37.3 ps, 9.3 ps at SS; 124.7, 19.6, 6.1 ps at FF; all eight lanes pass | `make clock-table`, run 27 |
| item 5 (clk_core) | insertion at most 590 ps, skew 100 ps across partitions | 696.6 ps (fails in every partition; 666.9 ps in run 21), 34.5 ps at SS; 475.5 ps, 54.5 ps at FF | `make clock-table`, run 27 |
| R10 (balance) | top's registers within 50 ps of the lanes' mean | 4.2 ps at SS and 39.3 ps at FF, from the partitions' mean latencies | `make clock-table`, run 27 |
| item 9 (static IR drop) | 1.0% lane, 2.0% top | lane 0.41% on both nets; top 0.73% (VDD), 1.11% (VSS) with every lane at its full power (estimates, SRAM power as stated) | runs 25 and 27, `signoff run` |
| flat timing | no violation at SS and FF | functional mode: setup -70.3 ps at SS (scan inputs of lanes 7 and 6 timed in functional mode), hold -15.2 ps at FF (the lanes' stat registers); shift mode: hold -29.4 ps at FF (the top's scan outputs) | `make flat-timing`, run 27 on run 25's lane |
| four-state reset | no control output unknown after reset | passes, lane 7 disabled through reset | `make four-state`, run 27 |
| sign-off | SIGNOFF PASS at both levels, both modes | lane: SIGNOFF FAIL with 24 passed, slack and clocks failing, electrical only on a pending row that run made stale (run 25); top: SIGNOFF FAIL with 21 passed, slack, clocks and electrical failing, DRC and levels open (run 27; rtl and routing failed only on pending rows that run made stale, since removed) | runs 25 and 27 |

## Power

Power at the workload's activity (zero-delay simulation, TT), from the sign-off runs
of runs 15 and 16. The SRAMs' power is what their views state, so every macro figure
and the totals are estimates. The top's macro power holds the eight lanes, each at
the lane's own total.

| class | lane (mW) | top (mW) |
|---|---|---|
| clock | 4.65 | 3.03 |
| sequential | 10.12 | 3.77 |
| combinational | 7.47 | 1.35 |
| macros (SRAMs; at the top, the lanes too) | 60.29 | 716.14 |
| total | 82.53 | 724.30 |
| of which leakage | 1.08 | 1.05 |

## Open items

Every sign-off miss and own-check miss stands in `signoff/pending` with its figure and
cause. In short:

- Clock insertion (item 5): 696.6 ps at SS against 590 ps in every partition (run
  27; 666.9 ps in run 21, 670.3 ps in run 19, 685.8 ps in run 13, 757.5 ps in run 11). The routed trunk
  comes out later than the clock-tree estimate. Wider trunk wires, an estimate that
  matches the routed trunk, or the lane's clock entry moved to its centre are the
  next attempts.
- Lane timing (run 29): the port skew is met, with under 1 ps of margin at the
  earliest port register at SS. Slack misses stay: ce_data[25] (-11.7 ps) runs from
  a register that also feeds internal loads through two BUFx2 and a long wire, with
  about 24 ps of output hold at FF, so it needs sizing rather than an earlier clock;
  one internal path misses by 7.6 ps and the ctl_fft_shift inputs miss hold by up
  to 10.0 ps. The plan's change was reviewed again (cases C7 to C12, open); the
  ungated port chain of runs 26 and 29 has had no review yet.
- Top timing (run 27): lane 7's scan input and outputs miss setup by 3.6 and 11.5 ps
  in functional mode, 3 pins exceed the slew limit by up to 11.5 ps and 2 clock pins
  of the engine exceed 60 ps at TT by 2.8 ps. The top's ECO was not run on it.
- Top DRC: a 'tool:' row. Sign-off takes the kit's SRAMs as their LEF pins only where
  the top places them, not inside the lanes, whose GDS holds those cells empty; all
  3,674 markers of run 16 lie on the lanes' SRAM pins, which `make drc-black-boxes`
  checks in its stead. Tried again with signoff 1.6d: the same markers (records 17
  and 20). On run 27 `make drc-black-boxes` passes: all 3,562 markers lie on the
  lanes' SRAM pins.
- The top's level check, which follows the lane's verdict.
- The ECO stage (record 21) now converges at both levels. On run 27's top (run 32)
  it meets setup, hold and slew at sign-off and leaves two clock pins of one engine
  leaf at 62.8 ps at TT against 60 ps; DRC was not run on it, and power, IR, LVS and
  the level check stopped because the configuration looks for the lane's ECO GDS. On
  run 29's lane (run 31) it meets hold and leaves setup at -4.0 ps and three pins up
  to 334.6 ps of slew. Legalization there still moves about 170 cells for five
  changes, which was not explained. `FINAL_STAGE=6_final` stays the default, and
  `make signoff` has not been run with `FINAL_STAGE=7_eco`.
- `signoff run --release` at the lane failed its rtl check on release 1.0's lane
  where the normal run passed on the same database, twice (records 15 and 16), cause
  not found. The normal full run passes rtl on run 25; --release was not run again.
- The review of the changed clock and power plan left cases C1, C2, C3 and C5 open
  (the item 5 budget, the taps' delay chains at FF, OCV in the least port delays, and
  the black-box model behind the top's drop); see the design review.
- Weaknesses found and left: symbols that arrive back to back (seen in a probe in a
  shifted random-ready run) leave the output FIFO 14 lossless cycles of `sym_ready`
  low, not 16. At the read side's pair pattern 16 cycles are lossless from any start
  cycle (`ready_stall`). The output FIFO's drop rule changed after the RTL freeze,
  for the failing `ready_stall` run, so the layout runs above predate it. The engine's
  zero-denominator flag is redundant, the aligner's position counter is used only
  for its first start, and a `START_COUNT` write before the lane's fclk has ever run
  depends on the power-up state of the fclk side. Some mutants survive for these
  reasons. Paths through an SRAM rest on its typical-only view and are estimates.
  `tb/run_bench.sh` exits with 0 on `BENCH FAIL`, so a run by hand must be judged by
  its printed verdict; sign-off and CI judge the verdict line.

## Release 1.0

Release 1.0 is commit 4e45b8a, built and judged by one `make signoff` on a fresh
clone with an empty `build/` (record 15, stage times there). The design is not
signed off. The release verdicts:

| level | `signoff run` (make signoff) | `signoff run --release` |
|---|---|---|
| `fde_lane` | SIGNOFF FAIL, 25 passed; slack and electrical fail | SIGNOFF FAIL; rtl, slack and electrical fail, record passes (17 of 17 figures within 2%); the same again on the same inputs (record 16) |
| `fde_top` | SIGNOFF FAIL, 21 passed; slack, clocks, DRC, rtl and levels fail | no verdict: the run was stopped during DRC to free the machine (record 16); before that slack, clocks and rtl failed, and routing and gatesim failed only on pending rows that the release commit still held |

The hand-off views of both levels were built from these databases and read back
once (record 15); `make handoff handoff-readback` was started in the same clone
beside the own checks to save time, and `make signoff` found the views up to date. Each miss, its best figure and its cause is
in `signoff/pending`. The best figures of the earlier runs 12 and 13 are in their
records; run 12's lane met setup within 3.4 ps and run 13's top missed it by 26.1 ps.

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
| `make eco-lane`, `make eco-top` | the ECO stage on the routed database (`7_eco`), with its change list in `7_eco.rpt`; `FINAL_STAGE=7_eco` makes it the final database everywhere |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at both levels, every own check, and the hand-off views |
| `make handoff`, `make handoff-readback` | the hand-off views of both levels in `build/handoff/`, and each read back once as the chip would read it |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets |
| `make four-state`, `make scan-shift-lane`, `make scan-shift-top` | four-state reset and scan shift through every chain |
| `make check-vt-lane`, `make check-vt-top` | SLVT share (`CHECK_STAGE=6_final` for the routed databases) |
| `make flat-timing`, `make clock-table` | flat timing of the whole chip in sta, and the table of items 4 and 5 |
| `make drc-black-boxes` | stand-in for the top's DRC at the lanes' SRAM pins (a 'tool:' row): every marker of a failing rule in sign-off's DRC report must lie on a pin of an SRAM inside a lane; `make drc-black-boxes-bad` shows it failing |

Each own check has a `-bad` target that runs it on a bad input from `tests/cases/`
and passes only when the check fails there for the intended reason.

`build/` is meant to be a link to a folder outside the checkout. Documents are in
`doc/`: the plan (the specification), the interface note, the design review and the
integration notes. `runs/` holds the run table and the record of each run that
decided something, and `runs/signoff.csv` the figures of the recorded sign-off runs.
