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

The picture is the routed top level (eight lanes over the south band with the CE
stores and the engine beside the PLL keep-out), drawn by `flow/image.tcl` in run 13
of `runs/`. The routed lane of run 12, with its SRAMs on the long edges, is in
`doc/images/fde_lane_final.png`.

**Status: not signed off.** The closure runs 12 (lane) and 13 (top) rebuilt both
levels with a new clock distribution, power grid, port scheme and strap ends. The
lane's sign-off now fails slack only, by a few picoseconds of setup and 25 ps of FF
hold on band inputs. The top's sign-off of run 13 is recorded in `runs/` and below.
Every miss is listed in `signoff/pending`. Figures below come from commits d8e18a9
to 4e392cb (runs 12 and 13) unless a row names another run.

## RTL freeze

The RTL is frozen from commit 4b10d76. Synthesis of the frozen RTL gives 48,656
cells per lane and 9,104 um2 of cells and macros, which start at 52% in a lane of
79.812 x 236.25 um (core 17,509 um2). With eight lanes, 12 um channels and 5 um side
margins, the die is 732.3 x 288.3 um, 211,105 um2 (2.54:1). This outline is to be
fixed as a limit. Later RTL changes need a reason from a report, a review or a
failing test.

## Targets and results

| item | target | result | from |
|---|---|---|---|
| clk_core | 941 ps at SS, 5% OCV, 28 ps uncertainty | lane: setup -3.4 ps on 3 internal paths and -4.3 ps on one output, hold -25.1 ps at FF on 137 band inputs, -12.5 ps at TT on 16, shift hold -34.5 ps at FF on 5; top: setup -26.1 ps on 2 scan inputs of lane 7's pipeline, hold -5.6 ps at FF on 5, shift hold -16.1 ps at FF on 15 | runs 12 and 13, `signoff run` |
| throughput (goal) | at least 880 Msym/s per lane | 880.28 Msym/s | testbench, workload |
| latency, item 10 | at most 700 cycles | 681.3 cycles | testbench, workload |
| decision loop, item 10 | at most 6 cycles | 6 cycles (symbol k uses the phasor of k-4) | tracker unit bench |
| word width W | 9 to 11, nearest 30,000 cells per lane | W = 9 | run 1 |
| lane cells | 30,000 planned, 60,000 ceiling | 48,475 after synthesis | run 12 |
| top cells | 16,000 planned, 32,000 ceiling | 19,553 after synthesis | run 11 |
| outline, item 7 | about 5:2, 52% start in the lanes, channels at most 12 um | 732.3 x 288.3 um (211,105 um2, 2.54:1), 52.0% start, 58% routed, 11.96 um channels; die-area goals pass at both levels | runs 12 and 13, floorplan checks |
| keep-out, item 7 | 40 x 30 um, 20 um right of centre, no cell or wire | clear | `make check-floorplan-top` |
| routing layers, item 7 | lanes to M5, top to M7 | nothing above M5 in the lane, above M7 at the top | floorplan checks |
| SLVT, item 8 | at most 35% of cells | 0.7% in the lane, 0.0% at the top | `make check-vt-lane check-vt-top CHECK_STAGE=6_final`, runs 12 and 13 |
| scan | chains of at most 1,500 flops | lane 6 chains of at most 1,345, top 4 of at most 1,116; all 52 chains shift | `make scan-shift-lane scan-shift-top`, runs 12 and 13 |
| mutants | 26 of 30, 14 of 20 | pass at both levels; the two surviving top control mutants are argued in `tb/README.rst` | `signoff run`, runs 12 and 13 |
| coverage | 90% of lines and branches | 100% at both levels, with three reasoned exclusions | `signoff run`, runs 12 and 13 |
| item 4 (fclk) | insertion at most 350 ps, capture skew 50 ps, top route 15 ps | 239.0 ps, 52.3 ps (fails, lanes 4 and 7), 21.5 ps (fails) at SS; 129.3, 23.1, 7.9 ps at FF | `make clock-table`, run 13 |
| item 5 (clk_core) | insertion at most 590 ps, skew 100 ps across partitions | 685.8 ps (fails; 757.5 ps in run 11), 27.0 ps at SS; 482.2 ps, 45.1 ps at FF | `make clock-table`, run 13 |
| R10 (balance) | top's registers within 50 ps of the lanes' mean | 11.1 ps at SS (flat), 9.7 ps at the clock tree | run 13, `make clock-table` |
| item 9 (static IR drop) | 1.0% lane, 2.0% top | lane 0.41% on both nets; top 0.73% (VDD), 1.10% (VSS) with every lane at its full power (estimates, SRAM power as stated) | runs 12 and 13, `signoff run` |
| flat timing | no violation at SS and FF | functional mode: setup -17.3 ps at SS (the top's lane 7 scan inputs), hold -5.6 ps at FF (the engine); shift mode: hold -10.3 ps at FF (scan outputs of lane 0's pipeline); the lane 7 scan paths of run 11 pass | `make flat-timing`, run 13 |
| four-state reset | no control output unknown after reset | passes, lane 7 disabled through reset | `make four-state` |
| sign-off | SIGNOFF PASS at both levels, both modes | lane: SIGNOFF FAIL with 26 passed, slack failing (the IR and rtl rows it also named are now removed); top: SIGNOFF FAIL with 18 passed, DRC run apart. Slack fails, and rtl stopped with an error on the reciprocal's retimed listing, now withdrawn; gatesim, routing and levels are open. IR, LVS, clocks, electrical and macros now pass, once their rows of run 11 are removed | runs 12 and 13 |

## Open items

Every sign-off miss and own-check miss stands in `signoff/pending` with its figure and
cause. In short:

- Clock insertion (item 5). The trunk now has register taps beside its pair buffers
  and reaches the lane pins at 284 to 290 ps at the clock-tree stage, but the routed
  clock comes out about 85 ps later than that estimate: 685.8 ps at the latest lane
  register against 590 ps. Wider trunk wires (the M6 and M7 width tables allow
  0.16 um), an estimate that matches the routed trunk, or the lane's clock entry
  moved to its centre are the next steps.
- Lane hold at FF on band inputs whose registers have an enable or mux in front
  (-25.1 ps on 137). The ECO stage, run on the lane of run 12, did not converge in
  detailed routing (1,428 violations after ten iterations) and was stopped, so the
  lane's figures are those of its routed database.
- ADC bundles (item 4): top-route skew 21.5 ps and capture skew 52.3 ps at SS. The
  bundles' nets are not yet routed to matched lengths by script.
- Top timing: two scan inputs of lane 7's pipeline registers (-26.1 ps), five short
  engine paths at FF and shift-mode hold on scan inputs, which the flow repairs in
  functional mode only.
- The top's gate-level bench fails 7 of 12 tests on its final netlist from one of
  its four starts (lane 2's output from its first symbol); the cause is not found.
- One routing violation at the PLL keep-out's edge. The top's DRC of run 13, run apart
  from its other checks, was stopped unfinished after an hour and is not judged.
- The review of the changed clock and power plan left cases C1, C2, C3 and C5 open
  (the item 5 budget, the taps' delay chains at FF, OCV in the least port delays, and
  the black-box model behind the top's drop); see the design review.
- `make signoff` has not run end to end in one command, and the ECO stage is not yet
  part of it (`FINAL_STAGE=6_final` is the default).
- Weaknesses found and left: the engine's zero-denominator flag is redundant (a zero
  denominator already gives a zero weight), the aligner's position counter is used
  only for its first start, and a `START_COUNT` write before the lane's fclk has ever
  run depends on the power-up state of the fclk side. Some mutants survive for
  these reasons. Paths through an SRAM rest on its typical-only view and are
  estimates.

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
