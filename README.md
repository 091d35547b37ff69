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

The picture is the routed top level of run 16 (eight lanes over the south band with
the CE stores and the engine beside the PLL keep-out), drawn by `flow/image.tcl`. The
routed lane of run 15, with its SRAMs on the long edges, is in
`doc/images/fde_lane_final.png`.

**Status: not signed off.** Release 1.0 rests on one `make signoff` run from a clean
checkout of commit 4e45b8a (runs 15 and 16, record 15 in `runs/`). It built both
levels to GDS, ran `signoff run` at both levels, every own check and the hand-off
views. The verdicts are `SIGNOFF FAIL` at both levels: the lane misses slack and slew
by a few tens of picoseconds, the top misses slack, clock slew at TT, DRC at the
lanes' SRAM pins, the reciprocal's register comparison and its level check, and
items 4 and 5 of the clock table fail. Every miss is listed in
`signoff/pending` and below. Figures come from runs 15 and 16 (commit 4e45b8a)
unless a row names another run. Later commits change the shift-mode hold stage and
the testbench's power-up reset; they have not been through a full run yet.

## RTL freeze

The RTL is frozen from commit 4b10d76. Synthesis of the frozen RTL gives 48,475
cells per lane and 9,104 um2 of cells and macros, which start at 52% in a lane of
79.812 x 236.25 um (core 17,509 um2). With eight lanes, 12 um channels and 5 um side
margins, the die is 732.3 x 288.3 um, 211,105 um2 (2.54:1). This outline is fixed as
a limit. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| item | target | result | from |
|---|---|---|---|
| clk_core | 941 ps at SS, 5% OCV, 28 ps uncertainty | lane: setup -13.9 ps on 3 internal paths, hold -30.8 ps at FF on 167 band inputs, -15.0 ps at TT on 76, -1.0 ps at SS on 4, shift hold -3.3 ps at FF on 1; top: setup -29.0 ps on 7 `sym_ready` inputs, hold -8.1 ps at FF on 4, shift hold -3.9 ps at FF on 4 | runs 15 and 16, `signoff run` |
| throughput (goal) | at least 880 Msym/s per lane | 880.28 Msym/s | testbench, workload |
| latency, item 10 | at most 700 cycles | 681.3 cycles | testbench, workload |
| decision loop, item 10 | at most 6 cycles | 6 cycles (symbol k uses the phasor of k-4) | tracker unit bench |
| word width W | 9 to 11, nearest 30,000 cells per lane | W = 9 | run 1 |
| lane cells | 30,000 planned, 60,000 ceiling | 48,475 after synthesis | run 15 |
| top cells | 16,000 planned, 32,000 ceiling | 19,553 after synthesis | run 16 |
| outline, item 7 | about 5:2, 52% start in the lanes, channels at most 12 um | 732.3 x 288.3 um (211,105 um2, 2.54:1), 52.0% start, 58% routed, 11.96 um channels; die-area goals pass at both levels | runs 15 and 16, floorplan checks |
| keep-out, item 7 | 40 x 30 um, 20 um right of centre, no cell or wire | clear on the final database | `make check-floorplan-top` |
| routing layers, item 7 | lanes to M5, top to M7 | nothing above M5 in the lane, above M7 at the top | floorplan checks |
| SLVT, item 8 | at most 35% of cells | 0.7% in the lane, 0.0% at the top | `make check-vt-lane check-vt-top`, runs 15 and 16 |
| scan | chains of at most 1,500 flops | lane 6 chains of at most 1,345 flops, top 4 of at most 1,116; all 52 chains shift on the final netlists | `make scan-shift-lane scan-shift-top`, runs 15 and 16 |
| mutants | 26 of 30, 14 of 20 | pass at both levels; the two surviving top control mutants are argued in `tb/README.rst` | `signoff run`, runs 15 and 16 |
| coverage | 90% of lines and branches | 100% at both levels, with three reasoned exclusions | `signoff run`, runs 15 and 16 |
| item 4 (fclk) | insertion at most 350 ps, capture skew 50 ps, top route 15 ps | 240.8 ps, 54.4 ps (fails, lanes 4 and 7), 21.2 ps (fails, six lanes) at SS; 130.1, 25.7, 7.5 ps at FF | `make clock-table`, run 16 |
| item 5 (clk_core) | insertion at most 590 ps, skew 100 ps across partitions | 650.6 ps (fails in every partition; 685.8 ps in run 13), 47.3 ps at SS; 448.0 ps, 52.8 ps at FF | `make clock-table`, run 16 |
| R10 (balance) | top's registers within 50 ps of the lanes' mean | 7.5 ps at SS and 37.0 ps at FF, from the partitions' mean latencies | `make clock-table`, run 16 |
| item 9 (static IR drop) | 1.0% lane, 2.0% top | lane 0.41% on both nets; top 0.73% (VDD), 1.10% (VSS) with every lane at its full power (estimates, SRAM power as stated) | runs 15 and 16, `signoff run` |
| flat timing | no violation at SS and FF | functional mode: setup -38.3 ps at SS (the `sym_ready` inputs), hold -8.1 ps at FF (a band path); shift mode: hold -18.8 ps at FF (scan outputs of lane 0's pipeline) | `make flat-timing`, run 16 |
| four-state reset | no control output unknown after reset | passes on the final netlists, lane 7 disabled through reset | `make four-state` |
| sign-off | SIGNOFF PASS at both levels, both modes | lane: SIGNOFF FAIL with 25 passed, slack and electrical failing; top: SIGNOFF FAIL with 21 passed, slack, clocks, drc, rtl and levels failing (its gatesim and routing fail only on pending rows that no longer fail, now removed) | runs 15 and 16 |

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

- Clock insertion (item 5): 650.6 ps at SS against 590 ps in every partition (685.8 ps in run 13, 757.5 ps in run 11). The routed trunk comes out later than the
  clock-tree estimate. Wider trunk wires (the M6 and M7 width tables allow 0.16 um),
  an estimate that matches the routed trunk, or the lane's clock entry moved to its
  centre are the next attempts; runs 11 and 13 were the first two.
- Lane band input hold at FF (-30.8 ps on 167). The early leaves of the port
  registers are taken two tree levels up, which here is a buffer in the middle of the
  lane, 72.7 ps of wire away at FF, so the registers are clocked 40 ps late instead
  of early. They need a driver near the pins, chosen by arrival.
- Lane slew (6 pins up to 383 ps against 320 ps) on port registers' QN nets, which
  the repair does not buffer, and the lane's internal setup (-13.9 ps).
- Top setup on the `sym_ready` inputs (-29.0 ps): the shift-mode hold stage of this run
  padded functional ports. From commit 929a491 it repairs scan paths only.
- Top clock slew at TT on one engine leaf (74.4 ps against 60 ps) and FF hold on four
  short band paths (-8.1 ps).
- Top DRC: 3,602 M4.W.3 and 72 M4.S.2 markers in the 430 windows drawn. The first
  lies at the M4 pins of a lane's weight-bank SRAM, whose cell is empty in the lane's
  GDS; whether all do was not checked.
  The lane's own DRC takes their LEF pins and passes; the top's takes LEF pins only
  for its own black boxes. The M5 markers of run 11 at the lane row are gone.
- ADC bundles (item 4): top-route skew 21.2 ps in six lanes and capture skew 54.4 ps in lanes 4 and 7 at SS. The bundles' nets are not yet routed to
  matched lengths by script.
- The ECO stage does not converge in detailed routing on the lane of run 12: about
  4,000 violations after the first iteration, against 64 when the same route runs
  with no change, so they come from the 729 changed nets. That they lie on the 160
  south-edge port nets among them, rerouted from their M5 pins past the straps' via
  stacks, is inferred from the layers (M4, M5, V4) and not yet seen in a violation
  map (record 15). `FINAL_STAGE=6_final` stays the default.
- `signoff run --release` at the lane also fails its rtl check (2 outputs and 555
  registers unmatched), where the normal run passes on the same database with 436
  points resting on random cycles. The cause is not confirmed (record 15). The top's
  `--release` run was not made.
- The review of the changed clock and power plan left cases C1, C2, C3 and C5 open
  (the item 5 budget, the taps' delay chains at FF, OCV in the least port delays, and
  the black-box model behind the top's drop); see the design review.
- Weaknesses found and left: the output FIFO drops a symbol after exactly 16 cycles
  of `sym_ready` low when 16 symbols arrive back to back, since its drop rule counts
  the entries in use before that cycle's transfer (a probe in a shifted random-ready
  run, in RTL as well); the design review's case R4 promises 16 lossless cycles, and
  its `ready_stall` test does not reach this input pattern. The engine's
  zero-denominator flag is redundant, the aligner's position counter is used only
  for its first start, and a `START_COUNT` write before the lane's fclk has ever run
  depends on the power-up state of the fclk side. Some mutants survive for these
  reasons. Paths through an SRAM rest on its typical-only view and are estimates.

## Release 1.0

Release 1.0 is commit 4e45b8a, built and judged by one `make signoff` on a fresh
clone with an empty `build/` (record 15, stage times there). The design is not
signed off. The release verdicts:

| level | `signoff run` (make signoff) | `signoff run --release` |
|---|---|---|
| `fde_lane` | SIGNOFF FAIL, 25 passed; slack and electrical fail | SIGNOFF FAIL; rtl, slack and electrical fail, record passes (17 of 17 figures within 2%) |
| `fde_top` | SIGNOFF FAIL, 21 passed; slack, clocks, DRC, rtl and levels fail | not run |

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

Each own check has a `-bad` target that runs it on a bad input from `tests/cases/`
and passes only when the check fails there for the intended reason.

`build/` is meant to be a link to a folder outside the checkout. Documents are in
`doc/`: the plan (the specification), the interface note, the design review and the
integration notes. `runs/` holds the run table and the record of each run that
decided something, and `runs/signoff.csv` the figures of the recorded sign-off runs.
