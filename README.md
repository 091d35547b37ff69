# Pochard-FDE

Pochard-FDE is the eight-lane single-carrier frequency-domain equalizer of a 60 GHz
point-to-multipoint receiver, in ASAP7 at 1.0625 GHz. Each lane captures its ADC's
forwarded-clock DDR bus (880 Msym/s of 8-bit I/Q in 512-symbol blocks), crosses to
`clk_core` through an asynchronous FIFO, and runs a radix-2^3 512-point FFT, MMSE
weighting from two ping-pong weight banks, an IFFT and a decision-directed phase
tracker. A shared engine at the top forms the weights one bin per cycle from each
lane's channel-estimation spectrum. The lane (`fde_lane`) is hardened once and
placed eight times in the top level (`fde_top`), with 72 SRAMs in all.

![fde_top after placement](doc/images/fde_top_placed.png)

The picture is the top level after placement (eight lanes, the south band with the
CE stores and the engine beside the PLL keep-out), drawn by `flow/image.tcl` in run
5 of `runs/`. The lane alone, with its SRAMs on the long edges, is in
`doc/images/fde_lane_placed.png`.

**Status: not signed off.** Both levels are synthesized and placed on the designed
floorplan; clock trees, routing, GDS and the sign-off run are the next work. Figures
below come from commit ba19d8d (runs 4 and 5) unless a row names another run.

## Targets and results

| item | target | result | from |
|---|---|---|---|
| clk_core | 941 ps at SS, 5% OCV, 28 ps uncertainty | lane placed WNS 0 ps (worst +14.6); top functional paths +85.5 ps, scan ports -553 ps (ideal clocks) | runs 4 and 5 |
| throughput (goal) | at least 880 Msym/s per lane | 880.28 Msym/s | testbench, workload |
| latency, item 10 | at most 700 cycles | 681.3 cycles | testbench, workload |
| decision loop, item 10 | at most 6 cycles | 6 cycles (symbol k uses the phasor of k-4) | tracker unit bench |
| word width W | 9 to 11, nearest 30,000 cells per lane | W = 9 | run 1 |
| lane cells | 30,000 planned, 60,000 ceiling | 48,648 after synthesis | run 4 |
| top cells | 16,000 planned, 32,000 ceiling | 19,385 after synthesis | run 5 |
| outline, item 7 | about 5:2, 52% start in the lanes, channels at most 12 um | 720.4 x 288.2 um (207,609 um2), 53% start (58% placed), 12.0 um channels | runs 4 and 5 |
| keep-out, item 7 | 40 x 30 um, 20 um right of centre, no cell or wire | clear | floorplan checks |
| routing layers, item 7 | lanes to M5, top to M7 | set in the flow, checked | floorplan checks |
| SLVT, item 8 | at most 35% of cells | 0.0% in the lane | `make check-vt-lane` |
| scan | chains of at most 1,500 flops | lane 6 chains, top 4 chains of at most 1,099 | runs 4 and 5 |
| mutants | 26 of 30, 14 of 20 | top 26 of 30 and 20 of 20, lane 28 of 30 and 20 of 20 | `signoff --only mutants` |
| items 4, 5 (clock insertion and skew) | fclk 350 ps, 50 ps skew; clk_core 590 ps, 100 ps | not measured, no clock tree yet | |
| item 9 (static IR drop) | 1.0% lane, 2.0% top | not measured, not routed | |
| sign-off | SIGNOFF PASS at both levels, both modes | not run beyond the testbench, mutants and early checks | |

## Open items

- Clock trees, hold repair, routing, GDS and the full `signoff run` at both levels,
  then the tables of items 4 and 5 and IR drop. The hand-off views are not built yet.
- Top placement: the lanes' scan ports on the west edge cannot meet the 470 ps
  functional-mode budget over the 650 um band without a pipeline register on
  `scan_in` and an M6 or M7 route on `scan_out` (run 5).
- Coverage, gate simulation, equivalence and the crossing check have not been run.
- Weaknesses found and left: the engine's zero-denominator flag is redundant (a zero
  denominator already gives a zero weight), the aligner's position counter is used
  only for its first start, and a `START_COUNT` write before the lane's fclk has ever
  run depends on the power-up state of the fclk side. Some mutants survive for
  these reasons, among the four survivors at the top and the two in the lane.

## Use

The repository needs the `signoff` command, OpenROAD, OpenSTA, Yosys (with
`read_slang`), Verilator 5, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, `jq`, and Python 3 with NumPy.

| command | does |
|---|---|
| `make ci` | the test command: cases, testbench and mutants at both levels, lane placement, early sign-off of both levels, floorplan, scan and Vt checks |
| `make cases` | regenerates `tests/cases/` from the reference model (`model/`) |
| `tb/run_bench.sh +test=NAME` | one testbench run under Verilator |
| `make place-lane`, `make place-top` | the flow to placement, one database per stage in `build/` |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets |
| `make four-state`, `make scan-shift-lane`, `make check-vt-lane` | the project's own checks |

`build/` is meant to be a link to a folder outside the checkout. Documents are in
`doc/`: the plan (the specification), the interface note, the design review and the
integration notes. `runs/` holds the run table and the record of each run that
decided something.
