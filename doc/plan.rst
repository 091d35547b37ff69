Pochard-FDE plan
================

Pochard-FDE equalizes the eight single-carrier receive streams of a 60 GHz
point-to-multipoint node. Each ADC sends 880 Msym/s of 8-bit I/Q in 512-symbol
blocks, and each block ends in a 64-symbol Golay guard interval. A lane captures its
ADC's forwarded-clock DDR bus, crosses to ``clk_core`` through an asynchronous FIFO,
transforms each block, weights every bin with an MMSE weight, transforms back and
tracks carrier phase before it hands 20-bit soft symbols to the demapper. A shared
engine at the top forms the weights from each lane's channel-estimation spectrum.

This document is the specification. Ports and registers are in the interface note
(Pochard-FDE interface), and the Python reference model in ``model/`` is bit-exact
to it.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - notes
   * - top level
     - ``fde_top``
     - flat logic, eight lane instances, eight CE stores
   * - hardened partition
     - ``fde_lane``
     - placed eight times (``u_lane0`` to ``u_lane7``), routes to M5
   * - core clock
     - ``clk_core``
     - 941 ps, from the PLL pin on the south edge
   * - forwarded clocks
     - ``fclk0`` to ``fclk7``
     - 2272 ps, DDR, on ports ``adc<k>_fclk``, named ``fclk`` inside the lane
   * - scan clock
     - ``scan_clk``
     - 10 ns, shift mode only
   * - modes
     - ``func``, ``shift``
     - shift holds ``test_mode`` and ``scan_en`` at 1

Timing is closed at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5%
OCV. Setup uncertainty is 28 ps (60 ps on fclk) and hold uncertainty 8 ps.

In shift mode a mux at the top's clock root puts ``scan_clk`` on the clk_core trunk,
and a mux inside each lane puts the lane's clk_core port on its fclk branch. Every
register then shifts on one clock, and the top-level fclk route carries no mux.

Sizing parameter
----------------

The transform word width ``W`` is the number of bits per rail in the FFT, the
weighting and the IFFT. It is a package parameter (``fde_pkg::W``), so no instance
overrides it. The requirements accept 9 to 11. Each delay SRAM word holds two complex
samples (4W bits), so the 32x46 macro caps W at 11. We set W to 9 at the first
synthesis (runs/, first synthesis record).

Traffic model
-------------

The transmitter sends blocks of 512 symbols back to back. A data block carries 448
data symbols followed by the guard. Symbol ``n`` of a block (``n`` = 0 to 511) is
sent as ``s[n] = c[n] * j^n`` (pi/2 rotation). Data symbols take ``c`` from QPSK
(rails +-1) or 16-QAM (rails +-1, +-3). Guard symbols are ``c[n] = g[n mod 64] *
(1 + j)``, where ``g`` is the length-64 Golay sequence built as ``a0 = b0 = [1]``,
``a(i+1) = a(i) ++ b(i)``, ``b(i+1) = a(i) ++ (-b(i))``, ``g = a6``.

Two special blocks exist.

- A channel-estimation (CE) block carries the known training spectrum ``X``. Its time
  samples are the inverse DFT of ``X``. It has no guard, so it is not cyclic over its
  own length. The estimate error this leaves grows with the delay spread: the model
  measured about -24 dB with taps at delays 0, 2, 5 and 9, and -14 dB with taps out
  to 11 holding 35% of the power, so the design assumes channels whose power beyond
  the main tap stays within about 10 symbols.
- A training block is sent as the first block after each weight swap. All 512 of its
  symbols follow the guard rule, ``c[n] = g[n mod 64] * (1 + j)``.

The training spectrum is defined in FFT output order. For output position ``t``
(bin ``rev9(t)``), ``X = (1 - 2 p[2t]) + j (1 - 2 p[2t+1])``, where ``p`` is the
PRBS9 sequence ``x^9 + x^5 + 1``. A 9-bit register ``s`` starts at all ones, and
step ``i`` (from 0) computes ``p[i] = s[8] xor s[4]`` and then ``s = {s[7:0], p[i]}``.

Lane pipeline
-------------

A lane advances one sample per clk_core cycle while its FIFO has data. The ADC
supplies 880 Msym/s against 1062.5 MHz, so 82.8% of cycles carry a sample. Only the
SDF delay lines and stage counters advance on valid samples. Every other pipeline
register runs each cycle with a valid bit, so a bubble costs no latency.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - storage
   * - capture
     - 16 rising and 16 falling capture flops, pair assembly, sample counter, start marks (fclk domain)
     - flops
   * - async FIFO
     - 8 words of two samples and two mark bits (34 bits), Gray pointers, two-flop synchronizers, four-phase flush handshake
     - flops
   * - unpack and aligner
     - one sample per cycle, even sample first. Starts on the next start mark, counts 512-sample blocks
     - counters
   * - FFT
     - radix-2^3 single-path delay feedback (SDF), decimation in frequency, natural order in, bit-reversed out
     - 128x64, 64x64, 32x46
   * - CE capture
     - writes the armed block's FFT output to the top's CE store, two positions per word
     - none in lane
   * - weighting
     - ``Z = Wk * Y``, weights in FFT output order, two banks in ping-pong
     - two 256x64
   * - IFFT
     - radix-2^3 SDF, decimation in time, bit-reversed in, natural order out, conjugate twiddles
     - 32x46, 64x64, 128x64
   * - phase tracker
     - derotation, pi/2 removal, slicer, phase error, PI loop filter, NCO, phasor table
     - flops, table
   * - output FIFO
     - 16 entries, one reserved for a block's last symbol
     - flops

Capture and crossing
~~~~~~~~~~~~~~~~~~~~

The rising edge of fclk captures the even sample of a pair and the falling edge the
odd one. On the next rising edge the pair is written to the FIFO with its two mark
bits. The sample counter counts samples (two per fclk cycle), is 24 bits wide and
wraps. It is cleared by chip reset and by a capture restart, and by nothing else.

A write of ``START_COUNT`` loads S into the fclk domain, where a toggle through a
two-flop synchronizer qualifies the stable 24-bit value. Marks start when the counter
equals S and then repeat every 512 samples (the counter's low 9 bits equal S's).
A capture restart or a new S stops the marks until the counter equals S again, so
after a restart no mark is made until ``START_COUNT`` has been written.

The count is defined at the pins. If fclk is stopped while the chip reset or a
capture restart request arrives, the pair whose even sample is captured on the third
rising edge of fclk after it starts again gets count 0 (two edges pass the two-flop
synchronizer). The testbench relies on this rule to place S.

The read side takes a word when the synchronized write pointer shows one, and
unpacks it over two consecutive cycles. The aligner waits for a marked sample, then
numbers samples 0 to 511 within each block. It starts only after reset, enable or a
capture restart. A running aligner counts and ignores marks.

A capture restart flushes both pointers by a four-phase handshake. The core side
raises its request, clears its read pointer and stops reading. The fclk side sees
the request, clears its write pointer and the counter, stops writing and raises
its acknowledge. The core side waits for the acknowledge and for a synchronized
write pointer of zero, then drops its request. The fclk side drops the acknowledge
and resumes writing, and the core side resumes reading when it sees the acknowledge
fall.

The fclk side's reset synchronizers assert at once, with or without fclk, but its
other flops clear only on an fclk edge. While fclk is stopped they keep their
power-up value or the value they held when the clock stopped. The core side acts on
four of them through its synchronizers: the restart acknowledge, the FIFO's Gray
write pointer, the count-running flag and the start toggle echo. These four clear
asynchronously from the fclk reset synchronizers (the lane reset for the acknowledge
and the pointer, the chip reset for the flag and the echo), so the reset in force
defines them whether or not fclk runs. We chose this over qualifying each decision
on the core side with a synchronized copy of the fclk reset, because it changes no
core-side logic and keeps the start toggle's timing. After a chip reset with fclk
stopped, the echo reads 0, so a ``START_COUNT`` write goes out at once and the fclk
side loads S on its first edge out of reset, the edge that gives count 0. The Gray
count and the FIFO words still clear on fclk, and the core side reads them only
while the running flag is high or below the write pointer. The kit has no scan flop
with a reset, so the seven flops stay off the scan chains.

The ``SAMPLE_COUNT`` readback also takes a count only after it has seen the
synchronized running flag low since the chip reset (``count_armed``), so it uses
only a count that the fclk side has made since that reset. In silicon the flag's
clear acts on the level of the synchronizer's last stage. A two-state simulation
that starts that stage at 0 sees no falling edge there while fclk is stopped, so
the clear does not act, and without the qualification the gate-level ``config``
run from random starts read a random count before any fclk had run (run 59). The
restart handshake and the start toggle have no such qualification: in such a
simulation, a ``CAPTURE_RESTART`` or ``START_COUNT`` write before a lane's fclk has
ever run can still meet a stale acknowledge or echo. The ``config`` run writes
both before any fclk has run but delivers no symbols, and it passes at gate level
from every start. The four-state runs, which start every flop unknown, show no
unknown decision.

FFT
~~~

The 512-point FFT has nine radix-2 SDF stages with delays 256, 128, 64, 32, 16, 8, 4,
2 and 1, grouped by three. Stage ``s`` (1 to 9) has delay ``D = 2^(9-s)``. In each
block of ``2D`` samples at its input, the first ``D`` go into the delay and the delay
output leaves. In the second ``D`` the butterfly forms ``a + b`` (leaves) and
``a - b`` (into the delay), ``a`` from the delay and ``b`` the input. Delays of 256,
128 and 64 samples are SRAMs, the rest flops.

Between stages the stream is multiplied by a factor that depends on the position
``t`` (0 to 511) of the sample within the block at that point, and on ``M``, the
size of the group (512 for stages 1 to 3, 64 for 4 to 6, 8 for 7 to 9). Write
``u = t mod M`` and let ``b1``, ``b2`` and ``b3`` be the bits of ``u`` of weight
``M/2``, ``M/4`` and ``M/8``, and ``r = u mod (M/8)``.

.. list-table::
   :header-rows: 1

   * - after stage
     - factor
   * - 1st of a group (1, 4, 7)
     - ``-j`` if ``b1 = 1`` and ``b2 = 1``, else 1
   * - 2nd of a group (2, 5, 8)
     - ``W8^(b1 + 2 b2)`` if ``b3 = 1``, else 1
   * - 3rd of a group (3, 6)
     - ``W_M^(r * (b1 + 2 b2 + 4 b3))``
   * - 9
     - none

``W_N^e = exp(-j 2 pi e / N)``. ``W8^2 = -j`` is a trivial rotation, ``W8^1`` and
``W8^3`` use the constant multiplier, and the general twiddle after stages 3 and 6 uses
the twiddle table with exponent ``e * 512 / M``. The output order is bit-reversed:
output position ``t`` holds bin ``rev9(t)``.

IFFT
~~~~

The IFFT has nine radix-2 SDF stages of decimation in time with delays 1, 2, 4, 8,
16, 32, 64, 128 and 256. Stage ``s`` has delay ``h = 2^(s-1)``. The input comes in
FFT output order. In each block of ``2h`` samples at its input, the first ``h`` go
into the delay and the delay output leaves. In the second ``h`` the input is first
multiplied by the stage factor ``f``, then the butterfly forms ``a + f b`` (leaves)
and ``a - f b`` (into the delay). The factors are conjugates of the DIT twiddles, and
the general twiddles between groups are applied to the whole stream.

Write ``h0`` for the first delay of the stage's group (1, 8 or 64) and ``p`` for the
position of the sample (0 to 511) at that point. ``j1`` and ``j2`` are the bits of
``p`` of weight ``h0`` and ``2 h0``.

.. list-table::
   :header-rows: 1

   * - place
     - factor
   * - 1st stage of a group (1, 4, 7)
     - 1
   * - 2nd stage of a group (2, 5, 8)
     - ``+j`` if ``j1 = 1``, else 1
   * - 3rd stage of a group (3, 6, 9)
     - ``W8^-(j1 + 2 j2)``
   * - before stages 4 and 7, on every sample
     - ``W_(8 h0)^-(q * rev3(m))``, with ``q = p mod h0`` and ``m = (p / h0) mod 8`` for the next group's ``h0``

The output leaves in natural order and is the unnormalized inverse DFT, scaled by
the stage shifts.

Datapath arithmetic
~~~~~~~~~~~~~~~~~~~

All values are two's complement. ``sat_n(v)`` clamps to ``[-2^(n-1), 2^(n-1)-1]``,
and ``rnd_k(v) = (v + 2^(k-1)) >> k`` with an arithmetic shift.

.. list-table::
   :header-rows: 1

   * - step
     - definition
   * - FFT input
     - ``x = sample * 2^(W-8)`` on each rail
   * - butterfly
     - ``a + b`` and ``a - b`` on W+1 bits, then ``sat_W(rnd_1(v))`` if the stage's shift bit is set, else ``sat_W(v)``
   * - ``-j``, ``+j``
     - ``(re, im) * -j = (im, -re)``, ``(re, im) * j = (-im, re)``, each negation saturated to W bits
   * - ``W8^1``, ``W8^-1``
     - ``W8^1``: ``re' = c(re + im)``, ``im' = c(im - re)``. ``W8^-1``: ``re' = c(re - im)``, ``im' = c(re + im)``
   * - ``W8^3``, ``W8^-3``
     - ``W8^3``: ``re' = c(im - re)``, ``im' = c(-re - im)``. ``W8^-3``: ``re' = c(-re - im)``, ``im' = c(re - im)``
   * - constant multiplier
     - ``c(v) = sat_W(rnd_8(181 v))``, with ``v`` the exact sum or difference (W+2 bits for ``-re - im``)
   * - twiddle table
     - for ``e = 128 q + i`` (``i`` below 128): ``C = round(2048 cos(2 pi i / 512))`` and ``S = round(-2048 sin(2 pi i / 512))``, each clamped to [-2047, 2047], then ``(C, S)`` is turned by ``q`` quarter turns: ``q = 1`` gives ``(S, -C)``, ``q = 2`` gives ``(-C, -S)``, ``q = 3`` gives ``(-S, C)``. The conjugate negates S after the turn
   * - general twiddle
     - ``re' = sat_W(rnd_11(re C - im S))``, ``im' = sat_W(rnd_11(re S + im C))``, applied to every sample, so exponent 0 multiplies by 2047/2048
   * - weighting
     - ``Zr = sat_W(rnd_13(Yr Wr - Yi Wi))``, ``Zi = sat_W(rnd_13(Yr Wi + Yi Wr))``, with 16-bit weight rails
   * - lane output
     - the tracker's W-bit rails as 10 bits: unchanged for W = 10, sign-extended for W = 9 (so that no output bit is constant), ``sat_10(rnd_1(v))`` for W = 11

``round`` is to nearest, halves away from zero. While no weights are valid (from
reset or lane reset until the first swap), the weighting outputs zero.

Weight engine
~~~~~~~~~~~~~

For each output position ``t`` of a captured block, with ``Y`` the captured FFT
output and ``X`` the training spectrum value at ``t`` (rails +-1):

.. list-table::
   :header-rows: 1

   * - step
     - definition
   * - estimate
     - ``Hr = sat_(W+1)(Yr Xr + Yi Xi)``, ``Hi = sat_(W+1)(Yi Xr - Yr Xi)``
   * - denominator
     - ``den = min(Hr^2 + Hi^2 + NOISE_VAR, 2^24 - 1)``. If ``den = 0`` the weight is 0
   * - normalization
     - ``lz`` = leading zeros of ``den`` in 24 bits, ``m = den << lz`` (24 bits)
   * - seed
     - ``i = m[22:16]``, ``r0 = floor(2^23 / (128 + i + 0.5) + 0.5)`` (equal to ``round(2^16 * 128 / (128 + i + 0.5))``)
   * - Newton step
     - ``t1 = (m * r0) >> 23``, ``e1 = 2^17 - t1``, ``r1 = (r0 * e1) >> 16``
   * - weight
     - ``sh = 39 - Q - lz`` with ``Q = WEIGHT_SHIFT``. ``Wr = sat_16(rnd_sh(Hr r1))``, ``Wi = sat_16(rnd_sh(-Hi r1))`` for ``sh`` above 0, and ``sat_16(v << -sh)`` otherwise

The weight approximates ``conj(H) * 2^Q / (|H|^2 + NOISE_VAR)``. Weights are written
in output-position order, two per word. The engine forms one bin per cycle and
completes a lane in at most 560 cycles from the start of its service (512 bins, the
datapath and the round trip along the band). It reads ``NOISE_VAR`` and
``WEIGHT_SHIFT`` once, at the start of the service.

Phase tracker
~~~~~~~~~~~~~

The tracker works on symbols ``k`` in arrival order. Symbol ``k`` is derotated by the
phasor that symbol ``k - 4`` produced. The loop holds four registers (derotator,
phase error, loop filter with NCO, phasor table), so the phasor of symbol ``k - 4``
is ready when ``k`` arrives back to back. The read side delivers samples in pairs
with at most two idle cycles in any two gaps between pairs, so four symbols span at
most six cycles and the phasor is applied within six cycles of its symbol's
derotator input (requirement item 10). A bubble makes the phasor wait, and never
changes which phasor is applied, so the output does not depend on where the bubbles
fall.

The tracker registers its input outside the loop, where the input side of the
derotation is prepared (the quarter turn and the multiplier's recoding), so that the
loop's first stage holds only what depends on the phasor.

For symbol ``k`` at position ``n`` of its block:

.. list-table::
   :header-rows: 1

   * - step
     - definition
   * - phasor
     - ``i = ((theta + 128) >> 8) mod 256``, ``pc = round(2047 cos(2 pi i / 256))``, ``ps = round(2047 sin(2 pi i / 256))``, from ``theta`` after symbol ``k - 4``
   * - derotation
     - ``ur = sat_W(rnd_11(zr pc + zi ps))``, ``ui = sat_W(rnd_11(zi pc - zr ps))``
   * - pi/2 removal
     - ``v = u * (-j)^(n mod 4)``, negations saturated
   * - reference
     - known symbols: ``d = g[n mod 64] * (1 + j)``. Data symbols: QPSK ``dr = +1`` if ``vr >= 0`` else ``-1``. 16-QAM with unit ``a``: ``dr = +3`` if ``vr >= 2a``, ``+1`` if ``0 <= vr < 2a``, ``-1`` if ``-2a <= vr < 0``, ``-3`` below. ``di`` likewise
   * - phase error
     - ``e = vi dr - vr di``
   * - loop filter
     - ``P = sat_24(e * 2^KP)``, ``I = sat_24(I + e * 2^KI)``
   * - NCO
     - ``theta = (theta + ((P + I) >> 8)) mod 2^16``

Block kinds at the tracker:

.. list-table::
   :header-rows: 1

   * - kind
     - known symbols
     - loop
     - delivered
   * - data
     - positions 448 to 511
     - runs
     - positions 0 to 447, after the first training block since reset
   * - training (first block after a swap)
     - all 512
     - ``theta`` and ``I`` set to 0 at its start, so that its symbols 0 to 3 use the phasor of ``theta = 0``. Updates from symbols before it are discarded
     - no
   * - hold (a block armed as CE, captured or refused)
     - none
     - runs with ``e = 0``, so the NCO keeps its frequency
     - no

The weighting tags each block at its input (training after a swap, hold for an armed
CE block) and the tag follows the block to the tracker through a small queue. Chip
reset and lane reset clear the loop state. A capture restart keeps it.

Output
~~~~~~

The output FIFO and its drop rule are in the interface note. ``sym_data`` is
``{vr, vi}`` in 10 bits each. Latency is measured with ``sym_ready`` high.

Block numbering and arming
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit counts its own output positions and block numbers, started by its first
output built from real samples. Nothing built from delay memory that was never
written is valid. CE capture acts on the block at the FFT output, a swap on the block
at the weighting input, and the block kinds on the block at the tracker. One
reservation per lane covers its CE store and inactive weight bank from the start of a
capture until the swap. The outcomes of every meeting of requests are in the
interface note.

SDF delays in SRAM
~~~~~~~~~~~~~~~~~~

A delay line of ``D`` samples in a two-port SRAM holds two samples per word, so it
uses about ``D/2`` words less the samples held in its own pipeline registers; the
registers around the macro count toward ``D``. A word is read one sample period ahead
of use. Every macro input comes from a register, and every output goes to a register
through at most a 2:1 mux. The register after a macro loads on the cycle after every
read, whether or not a sample is valid then, because the macro's output is not held
(our own SRAM models drive X after a cycle without a read). A read and a write of the
same address in one cycle never happen.

Latency budget
--------------

The IFFT's first output of block ``b`` needs all 512 FFT outputs of ``b``, and the
last of those leaves the FFT as sample 510 of block ``b+1`` enters. That structural
part is 511 sample periods, or 617.0 clk_core cycles after the last sample of ``b``
reaches the pins at 1.2074 cycles per sample. Requirement item 10 allows 700 cycles,
so everything else has 83.

.. list-table::
   :header-rows: 1

   * - part
     - cycles (budget)
   * - capture, FIFO write, pointer synchronizer, read, unpack
     - 8
   * - FFT pipeline registers outside the delay lines
     - 28
   * - weighting (bank read, complex multiply, rounding)
     - 6
   * - IFFT pipeline registers outside the delay lines
     - 28
   * - tracker to output register (3 used, including its input register)
     - 5
   * - output FIFO and port register
     - 2
   * - total against 83
     - 77

The testbench measures the total (``FIGURE latency_cycles``) from the fclk edge that
carries sample 511 of a block at the pins to the first ``sym_valid`` of that block.

Top level
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - clock root
     - ``clk_core`` pin buffer, scan mux, then a placed buffered H-tree along the south band to each lane's clk_core port
   * - reset
     - ``rst_n`` synchronizer for clk_core, registered and pipelined to the top's flops, sent to each lane's ``rst_n``. Soft resets reach the lanes as ``ctl_lane_reset``
   * - config decoder
     - ``cfg_*`` packets in, register writes and reads, ``sts_*`` responses out
   * - lane registers
     - per-lane ``ctl_*`` fields, sticky status
   * - CE store
     - one 256x64 per lane, written by that lane's ``ce_*`` port, read by the engine
   * - weight engine
     - one bin per cycle, serves waiting lanes round robin, writes the lane's inactive bank through its ``wt_*`` port
   * - band bus
     - pipelined address, read data and weight buses along the band, one register stage per lane slice

With all eight lanes capturing the same block, the engine starts the last lane at
most ``7 * 560`` cycles after the captures end and completes it 560 cycles later,
4,480 cycles or 7.3 blocks after the end of its CE block at the FFT output.

Ports
-----

Ports and their protocols are in the interface note. Port budgets are 380 ps either
side of each fclk edge at the pins for ADC data, 330 ps on ``sym*`` and 470 ps on
``cfg*``, ``sts*`` and the other functional pins, against the mean clock arrival.
Every port has a buffer at the pin. Every port has 3 ns each way in shift mode.

The lane's band ports are budgeted against the lanes' mean clock arrival. The top
takes 60% of the period (565 ps) for its band register, the band wire and up to
50 ps of clock offset between its registers and the lanes (R10), which leaves the
lane 376 ps for one port register and the wire to it. The least input delay is the
top's fastest launch, an SDFHx1 at FF (35 ps from clock to QN, 33 ps with the 5%
early derate), less the same 50 ps offset, so -17 ps. The top's pin buffer and
band wire add to it and are not counted. Outputs keep -40 ps, which allows for the
top's capture register at 10 ps and the offset. Each port register stands at its
pin, fixed before timing-driven placement, so that the port path is one short wire
at every corner and the wire to the logic behind it is an internal path with a
whole cycle. Input port registers, including those behind one enable or mode mux of
their own, are clocked ahead of the lane's mean, so that the least input delay needs
few hold buffers at FF. The gated ones (144, the band's weight and CE inputs)
take a branch of their own from the root gate's output: eight BUFx12f (SLVT) along
the south edge, then a BUFx8 leaf for every 16 registers, grouped in the order of
their x and then their names. The ungated ones (29, lane control) take a branch of
the same kind from the gate's input, two rows above it: eleven BUFx12f, three more
than the gated branch, because the gate is slower than a buffer. Both branches are
made of cells and short wires, so their delay holds from the clock-tree estimate to
extraction, while the tree's long wires do not: the global-route estimate put run
60's mean 44 ps later at SS than extraction did, and the port registers that much
further ahead. The port skew limit (5% of the period about the lane's mean, 47 ps)
bounds how far ahead they may be. On the routed lanes of runs 58 and 60 a stage of
the gated branch added 18.8 ps at SS and one of the ungated branch 14.6 ps. With
seven and ten stages (run 58) the registers stood 40.9 to 55.7 ps ahead of the mean
at SS, and with six and nine (run 60) 48.7 to 62.1 ps, so the branches have eight
and eleven stages. The tree builder's own delay chain on the ungated branch is no
place for them, since it is balanced against the estimate and extracted 50 ps late
in run 25.

The functional SDC holds ``scan_en`` low, so the repairs at global routing never see
a shift path. The flow therefore repairs the hold misses of shift mode in a stage of
its own after the functional repairs, at FF, before detailed routing. That stage
repairs without an incremental global route and routes the design globally again
afterwards, since on run 62's lane the incremental route's maze route of each
changed net crawled over a few overflowing edges and stopped on GRT-0232.

The same constant hides the scan enable nets from slew repair, since repair_design
passes over a net held at a constant. Run 38's top left the ten SE pins of one
engine scan enable net at 384.2 ps at SS, which sign-off reports. The ECO stage
therefore lifts the functional SDC's port constants while its repair_design runs.
The earlier stages still repair with the constants in place.

Floorplan
---------

Est. per lane: 30,000 cells at about 0.12 um2 with scan, 3,600 um2, plus 2,639 um2 of
SRAM. At 52% that is a lane of about 12,000 um2, drawn as 64 x 188 um. The top holds
16,000 cells (1,900 um2) and eight 256x64 macros (5,618 um2) in a south band of
48 um. The first synthesis replaces these estimates (runs/). At RTL freeze the lane
is 79.812 x 236.25 um, where the 9,104 um2 of cells and macros start at 52%.

.. list-table::
   :header-rows: 1

   * - region
     - place
   * - die
     - 732.3 x 288.3 um (211,105 um2, 2.54:1), fixed at RTL freeze
   * - south band
     - y 0 to 48 um, full width: slices of the top per lane, CE stores upright (R0 or MY, pins facing the band logic), engine beside and above the keep-out, config decoder at the west end
   * - PLL keep-out
     - 40 x 30 um on the south edge, x = 366.162 to 406.162 um (20 um east of the die centre), no cell and no wire on any layer. Lane 4's CE store sits east of it
   * - lanes
     - one row from y = 50.016 um to 2 um below the north edge, lane k at x = 5.040 + 91.776k, 11.964 um channels, 5.040 um side margins, R0
   * - ADC pins
     - under each lane's ADC ports, except lane 4's, which sit east of the keep-out. One buffer of the same cell at every ADC pin, fclk included, in a row by the pins, and each lane's 17 nets routed as a matched bundle

Inside a lane the data flows south to north. Capture, FIFO and the port registers
sit along the south edge. SRAMs stand on the two long edges with pins facing the
logic (MY on the west edge). The FFT macros are low on the west edge, the IFFT macros
high on the west edge, and the weight banks mid-height on the east edge. Tracker and
output FIFO sit under the north edge. Macros sit flush with the lane's core edge so
that no short row loses its taps.

Clocks, power and test
----------------------

- clk_core: insertion at most 590 ps, budgeted as 275 ps from the pin (buffer, scan
  mux, trunk) to each lane's clk_core port and 290 ps in the lane to its latest
  register, with 25 ps spare (see Clock distribution). Skew across partitions is
  at most 100 ps. It is the largest difference in ``clk_core`` arrival between two
  registers in different partitions, over every such pair at SS and at FF, where
  the nine partitions are the eight lanes and the top's own registers. The arrival
  at a register is its late arrival at the active edge, and macros are left out,
  as for the insertion. The top's registers and CE stores hang on trees from taps
  of the trunk, and their mean arrival is balanced to the mean of the eight lanes'
  means within 50 ps (R10, the balance of means). A mean hides the spread inside a
  partition, so the balance of means bounds no pair of registers and item 5 is
  judged on the pairs.
- fclk: at most 350 ps pin to capture flop. The 32 capture flops hang on a shallow
  branch next to the lane's ports, and each data bit is delay-matched to it.
  Clock-to-data skew at each capture flop is within 50 ps, of which the top-level
  route contributes at most 15 ps.
- Clock gates (ICG behind a wrapper) sit at each lane root (lane enable), on the
  engine and on the CE and weight-load logic. Their test enable follows ``scan_en``.
  The lane's enable and reset port registers sit on the ungated clock, and the lane
  gate is open while the lane enters and leaves reset (interface note, lane reset).
- Grid: lanes carry M5 straps as power pins. The top adds M6 and M7 straps and joins
  the lanes' M5 in macro grids. Static IR drop is 1.0% in the lane and 2.0% at the
  top, 3% together, with 4 mW per 256x64 and 2.5 mW per two-port SRAM as item 9 counts them. The
  analysis draws the SRAM views' own power instead (about 6.7 and 7.8 mW), which is
  higher, so its drop is an upper bound for item 9. The top is fed
  over its M7 straps, which the chip grid joins from above. All lane current flows
  through those straps, so the top's IR run loads each lane instance with the full
  power of the lane's own run, SRAMs included (23 mW of SRAM per lane as item 9
  counts, about 60 mW as the views give).
- Vt: RVT and LVT first, SLVT at most 35% of cells in each level.
- Scan: SDFH flops, six chains per lane and four at the top, each at most 1,500
  flops, stitched by location. The first synthesis gave 7,049 flops per lane at
  W = 9, more than four chains of 1,500 can hold, so the lane has six chains
  (about 1,175 flops each, with room for pipelining) and the top 52 scan ports. Reset synchronizers and the first stage of every
  synchronizer stay off the chains, and a lockup latch sits where a chain changes
  clock branch.

Clock distribution
------------------

``clk_core`` enters at the south edge just west of the PLL keep-out. Its pin buffer
and the scan mux at the root feed a binary trunk over the lane row in the band, one
level at each of y = 38, 40 and 42 um: a BUFx16f at the root, one at each quarter
point and one under each pair of lanes. The pair buffer drives the two lanes'
``clk_core`` pins directly. Beside each pair buffer a tap buffer on the same input
roots a tree for the top's registers and CE stores nearest that pair, so that the
top's registers share the trunk with the lanes up to the quarter points. Delay
buffers ahead of each tap bring its registers to the lanes' mean arrival.

The top times each lane through timing models of the routed lane, one per corner.
The top is laid out up to fill on the views of the lane after detailed routing,
while the lane's ECO runs, and its ECO, sign-off and hand-off read the views of the
lane's final stage; the lane's abstract is the same for both. The views' setup and
hold arcs are scalars that already contain the lane's clock insertion at the sharp
edge of the view session, so the top cannot add what its own slower edge at the lane
pins costs inside the lane. A slower edge delays the lane's clock, which costs hold
at the lane's inputs and gives setup there. The hold arcs are therefore timed again
with the slowest edge at the lane pins (``view_clock_slew`` in the lane's settings),
while the setup arcs and the clock-to-output arcs stay at the sharp edge. The view
then bounds both checks for any edge up to that value. The values are the slowest of
the eight lanes in the extracted top of run 57, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core``
     - ``fclk``
   * - SS
     - 73
     - 29
   * - TT
     - 69
     - 23
   * - FF
     - 69
     - 20

The ``clk_core`` edge hardly changes with the corner, so the wire sets it. The
trunk buffer ahead of each lane pair receives an edge of 162 to 259 ps. Lanes 1
and 7 see 42 to 51 ps at their pins, and the other lanes 59 to 73 ps.
An edge this slow adds to the insertion of item 5. Global routing gave about
100 ps at the lane pins (run 56), so the views must take the extracted figure. Every
``clk_core`` path of the lane starts at the same root buffer, so the edge moves all
of its hold arcs alike.

Inside the lane the pin sits on the south edge. The ungated branch serves the lane
control registers and the root clock gate, and the gated branch everything else.
The root gate is an SLVT ICGx3, sized for the tree's root buffer, and is fixed next
to the pin, one row above the port registers, before placement. The gated tree
starts there, and its first wire runs to the tree's root buffer at mid-lane, where
the ungated trunk ran before run 20. The gated port registers branch off at the
gate's output (see Ports). In run 15 they hung two levels up the gated tree, on a
buffer 45 um up the lane whose wire to the edge took 72.7 ps at FF once extracted,
and were clocked 40 ps after the lane's mean.

The lane's output port registers that are not on either port branch (the 29 stat
registers among them) stay on the tree builder's ungated branch, which the builder
balances on its own estimate. In run 33 that branch extracted late, and the stat
registers ended 49.4 ps after the lane's mean at SS, against the 47.05 ps port skew
limit. The ECO stage therefore reads the routed lane's arrivals before its repairs.
Every leaf buffer that clocks a port register more than 32 ps after the mean at SS
takes its input from one level up the tree, the input net of the buffer that fed it,
as long as every register on that leaf then stays at least 32 ps inside the window's
early side at SS and FF. The 15 ps below the limit allow for the rerouted wires. The
stage's report lists each move with the arrivals it rests on. One level on the
ungated branch is one BUFx12f, about 22 ps at SS and 12 ps at FF.

The early side gets the mirror step. A leaf that clocks a port register more than
46 ps ahead of the mean at SS takes one more buffer of its driver's master ahead of
it, as long as its registers then stay within the 32 ps late threshold. Those
registers are clocked early on purpose, for their hold at FF, and their branches are
cells and short wires that the reroute leaves alone, so 1 ps of margin is enough. In
the first ``make signoff`` with the late step (run 37), the ungated port chain's
start_count registers stood 48.2 ps ahead of the mean on the routed lane.
The ECO's hold repair keeps 10 ps of setup margin, because the hold buffers are
placed on estimated wires and, in that run, took setup at SS to -4.7 ps once routed.
The top's hold repair keeps the same 10 ps since run 46, where a hold buffer on
sym0_ready took setup at SS to -0.4 ps once routed. The ECO's setup repair works to
an 8 ps margin at both levels. In run 45 it stopped at +0.8 ps on the lane's worst
path, and the rerouted nets took 3.4 ps from it.

A net whose pins change loses its extracted parasitics in the ECO session, and the
timer then takes it as an ideal wire. In run 40 the hold repair therefore saw no
need for a buffer behind a delayed leaf, and its registers missed hold at FF by
0.6 ps once routed. When a leaf has been moved or delayed, the stage now legalises,
routes and extracts the changed clock nets first (the clock pass), and the repairs
run on that extraction (the repair pass). Each pass ends in its own incremental
detailed route, so the stage takes one more route on the lane.

Each incremental route stops at 30 iterations at the lane and 10 at the top. In run
54 the lane's repair route kept 3 violations from its 28th iteration on, and a late
iteration ran over 20 minutes. When violations remain at the top, the nets named
in the router's report lose their wires and are routed again from their guides, in
up to three rounds. At the lane the repairs run without an incremental global
route, and the repair pass routes the design globally afresh and every signal net
in detail, with the detailed route stage's 64 iterations; only the clock nets keep
their wires. Its incremental route did not converge in runs 58 and 60: with
636 nets it stood at 6,624 violations after two rounds, with 1,026 nets at 15,248
after its first iteration, and with 370 nets (a probe without the clock pass) at 125
after its 30th, while the detailed route stage reached 0 from the same guides.

The budget at SS, with the figures of the first clock-tree run of the new trunk on
the run-11 placement (estimates from placement parasitics):

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
     - clock-tree stage (ps)
   * - pin buffer (BUFx12f, LVT)
     - 25
     - 45 (BUFx4, before the change)
   * - scan mux (AO22x2, LVT)
     - 50
     - 56
   * - trunk to the lane pins (three BUFx16f and the pair wire)
     - 200
     - 230 to 240
   * - lane, pin to registers (mean)
     - 240
     - 235
   * - lane, spread above its mean
     - 50
     - 40 (routed lane, run 10)
   * - total, at the latest register
     - 565
     - about 610

The top's registers end within 20 ps of the lanes' mean (R10 allows 50 ps), which
leaves 30 ps for routing and repair to move them. Only extraction after routing
decides item 5, and the clock table reads it. In run 13 the routed clock came out
about 85 ps later than the clock-tree stage's estimate (685.8 ps at the latest lane
register, 11.1 ps between the top's registers and the lanes' mean), so the trunk's
routed wires, not its buffers, now set the budget's largest error.

Power grid
----------

Each level is fed from above. The lane takes its supply at its M5 straps,
which are its power pins, and the top at its M7 straps, which the chip grid
joins. The specification limits static IR drop to 1.0% of 0.7 V in the lane
(7 mV) and 2.0% at the top (14 mV), on VDD and VSS alike. The top is analysed
with every lane drawing its full power.

We size the grid from the power of lane run 10 and top run 11. Both include
the SRAMs, whose views are typical-only, so every current below is an
estimate.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current per net
   * - one lane (lane run 10)
     - 82.3 mW
     - 117.6 mA
   * - one two-port SRAM in the lane
     - 7.8 mW
     - 11.2 mA, 0.93 mA per M4 rail of the 32x46 (12 rails)
   * - eight lanes
     - 658 mW
     - 940 mA
   * - whole top (top run 11)
     - 723 mW
     - 1.03 A

Lane
~~~~

- M1 and M2 follow the rows. M5 straps run the full core height as pairs of
  0.216 um every 2.688 um, 26 pairs. One pair stands just east of the west
  macro column and one just inside the row ends beside the weight banks.
- Five pairs of 0.12 um, 1.344 um apart, cover the west macro column. Every
  M4 rail of the 6.08 um wide 32x46 SRAM then meets five straps of each net
  instead of one, and its 0.93 mA spreads over five V4 arrays.
- The lane has 31 M5 pins per net. They cover 16.5% of M5 and, with their
  spacing, block about 28% of its tracks. The routed lane of run 10 used 8.6%
  of the M5 routing resources.

Top
~~~

- M1 and M2 follow the rows in the band and the north strip. M5 straps of
  0.12 um run over the band every 5.376 um, and each CE SRAM has three pairs
  of its own.
- The band straps end 0.58 um below the lane row, which leaves the router
  room to reach the lanes' south pins while the straps still meet the rail of
  the last row. They keep 0.5 um from each lane's ADC bundle, which climbs
  straight from the die edge on M5. Lane 4's ADC buffers sit between the PLL
  keep-out and their bundle, so one more pair stands 0.2 um east of the
  keep-out.
- M6 crosses the band and the channels as 0.288 um straps every 5.44 um.
  Each lane gets M6 straps of its own, 0.544 um every 2.72 um (40% of M6 over
  the lane), placed from the lane's origin. Every lane power pin meets 85 of
  them, each through a 24-cut V5 array (0.49 ohm).
- M7 straps of 0.544 um every 5.44 um cover the die and are the top's power
  pins, 14 to 15 per net over each lane. Arrays from M6 to M7 keep 80 nm
  between cuts for the V6 spacing rule, which gives 49 cuts (0.17 ohm) at a
  lane crossing.

Drop budget
~~~~~~~~~~~

The top's analysis treats each lane as a black box and draws its current
where the lane's M5 pins cross the lane's mid-height, 3.8 mA per pin. The
pin carries it to the nearest M6 straps of its net, at most 1.36 um away.
Only the top's first two rows below lie on one path, so their allowances add
up. The expected drops follow from the sign-off sheet resistances (M4 0.487,
M5 0.463, M6 0.38 ohm per square, 11.8 ohm per V4 and V5 cut, 8.2 ohm per V6
cut).

.. list-table::
   :header-rows: 1

   * - level
     - path
     - expected
     - allowed
   * - lane
     - SRAM M4 rail and V4 arrays (2 cuts)
     - 3 mV
     - 4 mV
   * - lane
     - M1 and M2 rails between straps
     - under 1 mV
     - 2 mV
   * - top
     - lane pin M5 (2.14 ohm/um) to the nearest M6 and its V5 array
     - 6.4 mV at worst alignment
     - 7 mV
   * - top
     - M6 between M7 straps and the V6 arrays
     - 2.5 mV
     - 4 mV
   * - top
     - band rails, straps and CE SRAMs, a path of their own
     - 3.5 mV
     - 7 mV

Estimate
~~~~~~~~

We checked both grids with OpenROAD's static analysis on the placed lane of
run 10 and the placed top of run 11, each with its old supply wiring removed
and the grid rebuilt. The layer resistances are those above, the lane is fed
at its M5 pins and the top at its M7 pins, and every instance draws its power
from the run. Cells missing from the placed netlist
(clock tree and hold buffers) have their power spread over the placed cells
by area. For the top, the lane abstract of run 10 had its pins replaced by
those of the new lane grid. This is the flow's design estimate, not the
sign-off. pdngen, check_power_grid and the supply pin check were clean at
both levels.

.. list-table::
   :header-rows: 1

   * - level and net
     - old grid
     - new grid
     - worst point, new grid
   * - lane VDD
     - 12.9 mV (1.85%)
     - 2.86 mV (0.41%)
     - 32x46 SRAM (FFT stage 3)
   * - lane VSS
     - 13.9 mV (1.99%)
     - 2.87 mV (0.41%)
     - 32x46 SRAM (FFT stage 3)
   * - top VDD
     - 59.4 mV (8.49%)
     - 5.11 mV (0.73%)
     - lane 3
   * - top VSS
     - 55.9 mV (7.99%)
     - 7.71 mV (1.10%)
     - lane 0

The old-grid figures match the sign-off of lane run 10 and top run 11. With
the lanes' M6 straps moved by half a pitch, so that the lanes' mid-height
falls midway between two of them, the top reads 8.57 mV (1.22%) on VDD and
7.31 mV (1.04%) on VSS.

Not yet run with the new grid: lane routing, the top's placement and routing,
DRC, LVS and the sign-off. The M5 straps of the north strip still end just
above the lanes' north edge, near the symbol-stream pins. Routing showed no
violations there in top run 11.

Resets
------

``rst_n`` asserts asynchronously and each domain leaves reset on its own clock. Core
flops use the synchronized reset synchronously, since the scan flops have no reset
pin. No port accepts a transfer while the logic behind it is in reset. The fclk
domain has two resets, both synchronized to fclk: the chip reset, which alone clears
the sample counter and S, and the lane reset (chip reset, lane reset, disable), which
holds the capture and FIFO write side. Lane reset, disable and capture restart are
specified in the interface note.

Verification
------------

The reference model (``model/``) is bit-exact to this document. It generates
stimulus and expected outputs into ``tests/cases/`` for the self-checking top-level
testbench, which tests the lanes where they stand. Its workload runs all eight lanes
at 880 Msym/s through a multipath channel with phase noise and prints
``FIGURE sustained_msps`` and ``FIGURE latency_cycles``. The same stimulus runs at
several fclk phases and with a frequency offset, and must give the same symbols.
The model also checks its own decisions against the transmitted symbols, so that a
defect of the algorithm cannot hide behind bit-exact agreement.
