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
stores and the engine beside the PLL keep-out), drawn by `flow/image.tcl` in run 11
of `runs/`. The routed lane, with its SRAMs on the long edges, is in
`doc/images/fde_lane_final.png`.

**Status: not signed off.** The first full pass has taken both levels to routed
databases and GDS, and `signoff run` has judged each in both modes (runs 10 and 11).
The verdicts are SIGNOFF FAIL at both levels: in the lane rtl, ir and slack fail, and
at the top 12 checks fail, most from the band's straps under the lanes' pins, the
clock tree and IR drop. Every miss is listed in `signoff/pending`. Closure is the next work. Figures below come from commit
ecfdae8 unless a row names another run.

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
| clk_core | 941 ps at SS, 5% OCV, 28 ps uncertainty | lane: setup -71.3 ps on 27 port inputs, hold -9.3 ps at FF on 23; top: setup -31.0 ps on 2 endpoints, hold -23.2 ps at FF on 12 | runs 10 and 11, `signoff run` |
| throughput (goal) | at least 880 Msym/s per lane | 880.28 Msym/s | testbench, workload |
| latency, item 10 | at most 700 cycles | 681.3 cycles | testbench, workload |
| decision loop, item 10 | at most 6 cycles | 6 cycles (symbol k uses the phasor of k-4) | tracker unit bench |
| word width W | 9 to 11, nearest 30,000 cells per lane | W = 9 | run 1 |
| lane cells | 30,000 planned, 60,000 ceiling | 48,648 after synthesis | run 10 |
| top cells | 16,000 planned, 32,000 ceiling | 19,569 after synthesis | run 11 |
| outline, item 7 | about 5:2, 52% start in the lanes, channels at most 12 um | 732.3 x 288.3 um (211,105 um2, 2.54:1), 52.0% start, 58% routed, 11.96 um channels | runs 10 and 11, floorplan checks |
| keep-out, item 7 | 40 x 30 um, 20 um right of centre, no cell or wire | clear | `make check-floorplan-top` |
| routing layers, item 7 | lanes to M5, top to M7 | nothing above M5 in the lane, above M7 at the top | floorplan checks |
| SLVT, item 8 | at most 35% of cells | 0.7% in the lane, 0.0% at the top | `make check-vt-lane check-vt-top CHECK_STAGE=6_final` |
| scan | chains of at most 1,500 flops | lane 6 chains of at most 1,345, top 4 of at most 1,116; all 52 chains shift | runs 7 and 10, `make scan-shift-top` |
| mutants | 26 of 30, 14 of 20 | top 26 of 30 and 18 of 20, lane 29 of 30 and 20 of 20 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 100% at both levels, with three reasoned exclusions | `signoff run --only coverage` |
| item 4 (fclk) | insertion at most 350 ps, capture skew 50 ps, top route 15 ps | 211.0 ps, 45.0 ps, 21.4 ps at SS (fails); 120.4, 20.0, 8.2 ps at FF | `make clock-table`, run 11 |
| item 5 (clk_core) | insertion at most 590 ps, skew 100 ps across partitions | 757.5 ps (fails), 68.8 ps at SS; 475.3 ps, 69.2 ps at FF | `make clock-table`, run 11 |
| R10 (balance) | top's registers within 50 ps of the lanes' mean | 61.1 ps (fails) | run 11 |
| item 9 (static IR drop) | 1.0% lane, 2.0% top | lane 1.85% (VDD), 1.99% (VSS); top 8.49%, 7.99% (estimates, SRAM power as stated) | runs 10 and 11 |
| flat timing | no violation at SS and FF | setup -60.0 ps at SS, hold -23.2 ps at FF | `make flat-timing`, run 11 |
| four-state reset | no control output unknown after reset | passes, lane 7 disabled through reset | `make four-state` |
| sign-off | SIGNOFF PASS at both levels, both modes | lane SIGNOFF FAIL (rtl, ir, slack); top SIGNOFF FAIL, 17 passed (gatesim, rtl, crossings, macros, routing, ir, drc, lvs, slack, clocks, electrical and levels fail; crossings passed in a later run with the listed entries) | runs 10 and 11 |

## Open items

Every sign-off miss and own-check miss stands in `signoff/pending` with its figure and
cause. In short:

- Port timing in the lane. The FF hold repair pads the inputs with BUFx2 chains that
  the SS budget cannot carry (setup -71.3 ps). Delay cells that scale less between
  corners, or port flops on an earlier clock branch, are the next step.
- Clock insertion (item 5). The top's trunk reaches the lane pins at 383 ps against
  260 ps, and the lane's tree adds 235 to 342 ps against 290 ps. The top's registers
  end 61 ps before the lanes' mean (R10), because repair moves the balance buffers.
- Top routing. 246 violations remain where the band's M5 straps end just below the
  lanes' south pins. The straps must stop short of the lane row.
- IR drop. The lane's west SRAM column is crossed by one strap pair of each net, and
  the top's M6 and M7 mesh over the lanes is too thin for the lanes' 660 mW.
- Top sign-off also misses band hold at FF, shift-mode hold, 26 slew limits, clock
  port skew and one clock leaf's slew, the SLVT obstructions of the lane master, and
  the RTL comparison of 21 recoded reciprocal registers. The gate-level bench stops at
  time 0 on a lane assertion that does not wait for the first reset.
- ADC bundles are not yet routed to matched lengths (top-route skew 21.4 ps at SS).
- The lane's rtl check failed once in a full run and passed twice alone on the same
  database. It is listed as a fault of the command.
- `make signoff` has not run end to end in one command. Its stages ran by the same
  make rules in several calls, in a second checkout whose stage outputs were touched
  once after copied files changed their dates but not their content.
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
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at both levels and every own check |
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
