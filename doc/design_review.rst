Pochard-FDE design review
=========================

The plan was reviewed against the requirements before design work, by reviewers who
had no part in it, each case worked through step by step. A second reading of the
plan and the requirements added cases S1 to S6, the first synthesis added S7, the top's first gate-level run added S8, bench runs with the fclks stopped across a chip reset added S9, and the top's gate-level runs from random starts added S10. Every fault below was fixed in the
plan without easing a requirement, and each has a test or run. S10 leaves open the
same exposure of the acknowledge and the echo in two-state simulation. Test names are the
testbench runs (``+test=NAME``) or the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Loop registers that ran every cycle put the phasor of symbol n on n+4, n+5 or n+6 depending on where the FIFO's bubbles fell, so the same samples at another fclk phase gave other symbols and no sample-level model could be bit-exact
     - high
     - The loop is defined in symbols. Symbol k uses the phasor made by symbol k-4, waiting in a short queue when a bubble delays k
     - ``phases``: the workload stimulus at other fclk phases and +100 ppm gives the model's symbols
   * - R2
     - After enable, the first 1,022 samples drove outputs built from never-written delay SRAM, and the one block count at the aligner was two blocks ahead of the FFT output
     - high
     - Each unit counts its own output blocks from its first real output, nothing built from unwritten memory is valid, and CE capture, swap and block kinds act at their own units
     - ``enable_mid`` (X-filled SRAM models), four-state reset run
   * - R3
     - A block offset counted from the enable write, so the same offset gave another block phase on each enable
     - high
     - A free-running fclk sample counter and a start count S define the block phase, and the fclk side marks the start sample
     - ``enable_mid``: two enables at different cycle offsets with the same S give the same symbols
   * - R4
     - ``sym_ready`` low for 20 cycles overflowed the 16-entry output FIFO with no defined outcome
     - high
     - Up to 16 low cycles are lossless, later symbols are dropped with a sticky bit, and a reserved entry keeps ``sym_last`` on every delivered block
     - ``ready_stall`` with 16, 17 and 100 cycles at a block's first symbol and mid-block and with 16 and 17 cycles at every phase of the read side's pair pattern, and the output FIFO's unit bench
   * - R5
     - A word read one sample ahead was lost when a bubble followed the read, because the register after the macro loaded only on valid
     - high
     - The register after each macro loads on the cycle after every read. Own SRAM models drive X without a read and overwrite on write
     - ``workload`` with the FIFO's natural bubbles, unit benches of the transforms with random bubbles and X checks
   * - R6
     - A lane disabled at reset had its root gate closed, so its flops never reset and its enable register could never capture a later enable
     - high
     - Enable and reset port registers on the ungated clock, and the gate open while the lane enters and leaves reset
     - ``fclk_stopped`` (its last part, a lane disabled through chip reset), four-state reset run with one lane disabled
   * - R7
     - With eight CE blocks at once, a second CE on lane 7 overwrote the first unread, and a CE between load complete and swap overwrote loaded weights
     - high
     - One reservation per lane from the start of a capture until the swap, a refused CE sets a sticky bit, and the worst-case weight latency is stated
     - ``ce_race``
   * - R8
     - A lane soft reset in mid-load left the engine writing a bank the lane used, left stale arming at the top and cut the demapper's block without a definition
     - high
     - The lane reset clears the lane's state at the top, a cut block is not closed and sets a status bit, and the lane restarts at its next start mark
     - ``lane_reset``: reset mid-block during a load, then an arm and a write in the first cycle after release
   * - R9
     - A capture restart reset only the write pointer, so the read side saw 10 words in an 8-word FIFO, and the aligner kept its old count
     - high
     - Both pointers are flushed by a four-phase handshake, blocks in flight are dropped and the aligner waits for the next mark
     - ``restart``: fclk stopped 2 us mid-block, and a restart with 1,000 samples lost
   * - R10
     - Lane registers saw clk_core about 280 ps after the top's registers, against the 100 ps limit across partitions
     - high
     - 260 ps to each lane port and 290 ps in the lane, with the top's registers and CE stores balanced to the lanes' mean arrival within 50 ps
     - ``make flat-timing`` and ``make clock-table`` (item 5 for all eight placements at SS and FF), the top's balance report; run 11
   * - R11
     - The 16.72 x 42 um CE SRAM did not fit the 40 um band and could not be rotated, and lane 4's slice was taken by the keep-out
     - high
     - 48 um band, CE stores upright with pins to the band logic, lane 4's east of the keep-out, outline about 606 x 240 um
     - ``make check-floorplan-top`` in CI, top placement and global route; runs 7 and 11
   * - R12
     - ADC, clk_core and sym routes were bare wires, against the rule of a buffer at each switching port
     - medium
     - One buffer of the same cell at every ADC pin, fclk included, in a row, and buffers at every other port
     - ``signoff run`` at the top (port budgets), ``make clock-table`` (item 4); run 11
   * - R13
     - The SRAMs draw 216 mW and the top carries all lane current, yet the drop was split 1.5% each
     - medium
     - Lane 1.0%, top 2.0%, the top fed over its M7 straps
     - ``signoff run`` IR check at each level, the top fed at its M7 straps; runs 10 and 11
   * - S1
     - The first data block after a swap was derotated with the phase tracked under the old weights, up to 180 degrees away with a 1 ppm carrier offset, and a new station starts from an unrelated phase
     - high
     - The first block after each swap is a training block of known symbols. The tracker clears its state there, acquires on it and does not deliver it. CE blocks are held with the loop coasting
     - ``training``, with the model's decisions checked against the transmitted symbols
   * - S2
     - Six loop registers with the phasor of symbol k-6 span 7 or 8 cycles at 82.8% occupancy, against the six-cycle limit of item 10
     - high
     - Four loop registers and the phasor of symbol k-4, which spans at most six cycles with the FIFO's read pattern
     - tracker unit bench assertion on the measured span, ``workload``
   * - S3
     - Disabling a running lane kept ``sym_valid`` high on a stopped clock and left the read pointer and the aligner's count stale for the next enable
     - high
     - Disable performs a lane reset before the gate closes, and the aligner waits for a new mark after enable
     - ``enable_mid``, ``fclk_stopped`` (last part)
   * - S4
     - Capture restart and lane reset cleared the sample counter, so S marked the wrong samples if the ADC framing continued
     - high
     - The chip reset reaches the lane apart from the soft resets, and only it and the restart clear the counter. After a restart no mark is made until S is written again
     - ``restart``, ``lane_reset``
   * - S5
     - The top's IR-drop run counted only the CE stores, not the current of the lanes' SRAMs and logic that flows through the top's straps
     - medium
     - Each lane instance is loaded at the top with its own run's full power, SRAMs included, and the 2.0% limit is kept
     - IR check at the top (after routing)
   * - S6
     - A CE capture could start between the release of the CE store and the lock of the loaded bank, so a swap activated weights mixed from two captures
     - high
     - One reservation per lane covers both from the start of a capture until the swap
     - ``ce_race``
   * - S7
     - The first synthesis gave 7,049 flops per lane, and four chains of at most 1,500 flops hold 6,000, so the scan plan could not be met
     - medium
     - Six chains per lane (scan ports 6k to 6k+5 at the top, 52 in all), about 1,175 flops each
     - floorplan and scan target check in CI (chain count and length), scan shift simulation
   * - S8
     - The tracker queue's bound assertions were enabled by ``rst_n`` alone. The top's gate-level reset chain powers up released, so every gate-level run of the top stopped at time 0 on a queue count that no reset had set. The tag queue's bound, the tracker's tag check at block start and the SDF delay RAM's address check had the same fault
     - low
     - The assertions wait until their unit has seen ``rst_n`` low once. The flag is simulation-only, and the synthesized lane is unchanged
     - gate-level bench of the top (sign-off gatesim); run 11
   * - S9
     - The fclk flops that the core side reads (restart acknowledge, FIFO write pointer, count-running flag, start toggle echo) cleared only on an fclk edge. With fclk stopped, a chip or lane reset left them stale, so a capture restart completed without reaching the fclk side, a ``START_COUNT`` load waited past count 0, and ``SAMPLE_COUNT`` read the old count
     - high
     - The four clear asynchronously from the fclk reset synchronizers and stay off the scan chains
     - ``fclk_stopped``, four-state reset run with every fclk stopped; run 58
   * - S10
     - In a two-state simulation that starts a lane's fclk chip-reset synchronizer at 0 with fclk stopped, the synchronizer never falls, so the count-running flag's asynchronous clear of S9 does not act, and ``SAMPLE_COUNT`` read a random count before any fclk had run (gate-level ``config`` run from random starts 2 and 3, run 59). The restart acknowledge and the start toggle echo keep the same exposure in such a simulation, for a write before a lane's fclk has ever run
     - low
     - The readback takes a count only after it has seen the running flag low since the chip reset. The acknowledge and the echo are left as they are, and the plan's "Capture and crossing" section says so
     - ``config`` at gate level from three random starts and from all ones (sign-off gatesim); the RTL probe of the ``config`` run from eight random starts failed six of them before the change and passes all eight after it; runs 60 and 61

The changed clock distribution, port budgets and power grid of runs 12 and 13 were
reviewed against the requirements by a reviewer who had no part in the change and
saw only the requirements and the changed sections of the plan. The review added
cases C1 to C6. C6 was fixed in the plan, C4 is answered by a part of the plan that
the reviewer did not see, and C1, C2, C3 and C5 are open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - The latest lane register reaches about 610 ps at the clock-tree stage and 685.8 ps routed, against 590 ps, and the budget keeps 25 ps for a routing error already seen at 85 ps
     - high
     - Open: budget the trunk from routed extraction, and shorten it with wide upper-metal wires or fewer levels
     - clock table, item 5 at SS and FF, run 13 (fails)
   * - C2
     - The taps' delay chains (BUFx2) stand in for lane paths of other cells and Vt, balanced at SS alone, so their offset to the lanes' mean may drift at FF
     - high
     - Open: balance against the lane's latency at each corner, or build the chains from the lane path's cell types
     - clock table at FF: skew across partitions 45.1 ps against 27.0 ps at SS, run 13
   * - C3
     - The least input delay of -17 ps counts the launch's clock-to-Q and the 50 ps offset but not OCV on the branches after the pair buffer, and the least output delay of -40 ps takes the offset with the sign that helps
     - medium
     - Open: derive both least delays with the OCV of the uncommon branches, then check the top against them
     - flat hold at FF across the band ports (passes in run 13 at -5.6 ps worst, inside the engine)
   * - C4
     - The fclk-domain flops are on scan chains but only clk_core has a scan mux, so chains through them would not shift on scan_clk
     - medium
     - Not a fault: each lane's fclk branch mux puts clk_core, and with it scan_clk, on the fclk flops in test mode, and chain 0 holds them alone
     - scan shift through all 52 chains with every functional input unknown, runs 12 and 13
   * - C5
     - The top's drop rests on the black-box model, which draws each lane's current at its pins' mid-height, so the figure depends on where M6 crosses that point, and the five narrow pins over the west SRAM column carry more per micron
     - medium
     - Open: run the top's analysis with lanes expanded, or with per-pin currents from the lane's own run
     - sign-off IR, run 13 (0.73% and 1.10% on the black-box model)
   * - C6
     - The grid was sized with the SRAM views' 7.8 mW per two-port SRAM while item 9 counts 2.5 mW, and the plan's 23 mW of SRAM per lane matched only the latter
     - low
     - The plan states item 9's counting and that the analysis draws the views' higher power, so its drop is an upper bound
     - plan, grid and power grid sections

The lane's changed clock plan of run 20 (root gate at the clk_core pin, a branch of
its own for the gated port registers, the ungated ones higher up the delay chain)
was reviewed in the same way, against the requirements and the changed Ports and
Clock distribution sections only. The review added cases C7 to C12.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C7
     - Item 5 insertion fails on the plan's own figures, and the lane's rows of the budget were measured before the gate moved
     - high
     - Open, as C1: budget each segment from extraction and measure the lane again after the change
     - clock table, item 5 at SS and FF
   * - C8
     - The gate at the edge drives the gated tree's first wire to the root buffer at mid-lane without a buffer. That wire's extracted delay moves the lane's mean while the port branch keeps its estimate, so the registers' lead changes after routing
     - high
     - Open: judge the lead on the routed lane and put repeaters on that wire if it drifts
     - lane sign-off, hold at FF and setup at SS on the band inputs
   * - C9
     - The deliberate lead adds to the spread inside a lane, which item 5's skew across partitions and sign-off's skew at the port registers both see
     - medium
     - Open: keep the lead to what hold needs, and report it per placement
     - clock table at SS and FF, sign-off clocks
   * - C10
     - Input setup at SS loses the lead, which is larger at SS than at FF because the branch is all cells
     - medium
     - Open: charge the lead at SS against the lane's 376 ps
     - lane sign-off, setup at SS on the band inputs
   * - C11
     - The early port registers launch into logic clocked at the mean, so their hold moves to internal paths, some ending on SRAM pins with typical-only views
     - medium
     - The hold repair covers these paths at SS and FF with its 10 ps margin, which also stands for the views
     - lane sign-off, hold at FF and TT
   * - C12
     - Shift hold through the early port registers is repaired before routing only, and the plan sections did not say that the root gate's test enable follows scan_en
     - medium
     - The test enable follows scan_en (Clocks, power and test). Shift hold after routing is judged by sign-off
     - lane sign-off, shift hold at FF; scan shift simulation

The ungated port registers' own buffer chain of runs 26 and 29 (ten BUFx12f from the
root gate's input for the 29 lane control registers) was reviewed in the same way,
against the requirements and the changed Ports and Clock distribution sections only.
The review added cases C13 to C15. None of them is fixed in the plan yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C13
     - The ungated port registers come up to 46 ps ahead of the lane's mean at SS, which leaves 1 ps of the 47 ps port skew limit. Their chain leaves the clock at the gate's input, so it does not see the gate's delay. The mean and the gated branch both do, and that delay grows with the extracted load of the gate's unbuffered wire to mid-lane. The chain was sized to match the gated branch but runs 6 to 11 ps ahead of it, and the plan does not say whether the 46 ps is a routed figure with OCV
     - high
     - Open: bring the ungated lead down to the gated ones' 35 to 40 ps, which already serve the same least input delay (one BUFx12f fewer, or a copy of the root gate in place of the three buffers that stand for it). Then state the margin to 47 ps on the routed lane with 5% OCV
     - lane sign-off, skew at port registers at SS and FF after routing
   * - C14
     - The Clock distribution section still has the tree builder's ungated branch serving the lane control registers and the root gate, while the Ports section moves the 29 control registers to their own chain. An ungated register that is not a port register (a reset synchronizer, or state of S3's disable sequence) stays on the builder's chain, which extracted 50 ps late in run 25. A path to it from the ungated port registers then sees about 96 ps on hold at SS before OCV, and the hold repair at global routing sees only the 46 ps of the estimate
     - medium
     - Name every ungated sink in the Clock distribution section and put each one on the new chain, so that the builder's ungated branch drives the gate's clock pin alone
     - lane sign-off, hold at SS and FF after routing on paths from the ungated port registers; ``fclk_stopped`` and ``lane_reset`` on the lane netlist
   * - C15
     - Only the root gate is fixed before placement. The ten buffers and two BUFx8 leaves of the ungated branch, like the seven of the gated one, are neither fixed nor kept from the tree builder and the clock-net repair. These can move the cells, rebuffer their nets or balance their registers back to the mean, and the branch delay then no longer holds from the estimate to extraction
     - medium
     - Place both branches by script beside the gate and the port registers, fix them, and keep their nets from the tree builder and the repairs. The placed-design check holds the cells to those places
     - ``make check-floorplan`` on the placed lane in CI, lane sign-off skew at port registers after routing

The ECO stage's clock leaf move (Clock distribution section) was reviewed in the same
way, against the requirements and the changed section only. The review added cases
C16 to C21. The fix column says what the flow does, and the results are those of run
36, the ECO stage on run 33's routed lane.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C16
     - The moves are chosen on the arrivals before the move. The rerouted wire to the new driver can cost more than the buffer it skips, and nothing measures the arrivals again
     - high
     - The stage reports the port registers' spread about the mean on its own extraction after the reroute. In run 36 that was -46.8 to +21.8 ps at SS and -41.1 to +14.5 ps at FF, and a move is not undone automatically. The early side at SS (start_count, on the ungated port chain of C13) keeps 0.2 ps of the window in sign-off, and was 0.4 ps outside it in run 37, so the stage now has an early side too (fa75401). The session used to time every edited net without parasitics, and run 40's hold miss of 0.6 ps at FF on a delayed leaf came from that. The stage now routes and extracts the edited clock nets before its repairs (b2b3a09), and on the same layout run 42 met hold at FF by 7.8 ps. The repair pass's own cells are still placed on estimated wires. Its setup repair works to an 8 ps margin and its hold repair keeps 10 ps of setup at both levels (59576ab), after run 45's repaired path lost 3.4 ps once routed; run 49 met setup at the top by 6.8 ps with it, and run 52 met it at the lane by 5.3 ps
     - lane sign-off, port skew at SS, TT and FF after the ECO; the ECO report
   * - C17
     - Shift-mode hold is not repaired after the move, because the ECO's repairs use the functional constraints and the shift-mode repair runs before detailed routing
     - high
     - Open in the flow. Sign-off judges shift hold on the ECO database (run 36: +42.7, +24.1 and +10.1 ps at SS, TT and FF), and the scan shift simulation runs on the final netlist
     - lane sign-off, shift hold at FF; ``make scan-shift-lane``
   * - C18
     - The registers on a moved leaf that are not port registers lose about 22 ps of setup at SS into them and about 12 ps of hold at FF out of them, and the plan does not say what happens to a late leaf whose move is refused
     - medium
     - The functional setup and hold repairs run after the move. A refused move is listed as kept in the ECO report, and its registers stay a sign-off miss
     - lane sign-off, setup at SS and hold at FF (run 36: +1.0 ps and +9.6 ps)
   * - C19
     - The added load on the net one level up slows that net's other branches and moves the lane's mean
     - medium
     - That net is the tree builder's ungated branch, which otherwise drove one buffer. The ungated port registers take their own chain from the gate's input and are not on it. Sign-off's slew, capacitance and port skew checks read the result
     - lane sign-off, electrical and clocks checks
   * - C20
     - A move one level up from a leaf fed by the root gate would take its registers off the gated clock
     - medium
     - A move needs a buffer at both levels, so it never crosses a gate
     - lane sign-off, equiv and gatesim
   * - C21
     - The top can time the lane on views that do not hold the moved leaves
     - medium
     - The top's views are written from the lane's final stage, which is the ECO stage's database
     - top sign-off and flat timing in ``make signoff``
