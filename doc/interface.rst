Pochard-FDE interface
=====================

This note gives what is seen at the ports and registers of ``fde_top`` and of the
hardened lane ``fde_lane``, with the outcome wherever two requests can meet on one
address or resource. The arithmetic behind the symbols is in the plan, section
"Datapath arithmetic". ``W`` is the transform word width (9).

Top-level ports
---------------

Lane ``k`` runs from 0 to 7. Pins of one lane sit together and in lane order.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``adc<k>_fclk``
     - in
     - 1
     - own
     - south
     - forwarded ADC clock, 440 MHz
   * - ``adc<k>_data``
     - in
     - 16
     - ``adc<k>_fclk``, both edges
     - south
     - I in [15:8], Q in [7:0], two's complement. The rising edge carries the even sample, the falling edge the odd one
   * - ``clk_core``
     - in
     - 1
     - own
     - south
     - core clock from the PLL, 1.0625 GHz
   * - ``sym<k>_valid``
     - out
     - 1
     - ``clk_core``
     - north
     - symbol valid
   * - ``sym<k>_ready``
     - in
     - 1
     - ``clk_core``
     - north
     - demapper ready
   * - ``sym<k>_last``
     - out
     - 1
     - ``clk_core``
     - north
     - last symbol of a block
   * - ``sym<k>_data``
     - out
     - 20
     - ``clk_core``
     - north
     - soft symbol, I in [19:10], Q in [9:0], two's complement
   * - ``cfg_valid``, ``cfg_ready``, ``cfg_last``
     - in, out, in
     - 1
     - ``clk_core``
     - west
     - configuration request stream
   * - ``cfg_data``
     - in
     - 32
     - ``clk_core``
     - west
     - request word
   * - ``sts_valid``, ``sts_ready``, ``sts_last``
     - out, in, out
     - 1
     - ``clk_core``
     - west
     - status response stream
   * - ``sts_data``
     - out
     - 32
     - ``clk_core``
     - west
     - response word
   * - ``rst_n``
     - in
     - 1
     - asynchronous assert
     - west
     - chip reset, active low
   * - ``scan_clk``
     - in
     - 1
     - own
     - west
     - scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 selects ``scan_clk`` at the clock root and ``clk_core`` on every fclk branch
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - west
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 52
     - ``scan_clk``
     - west
     - chains 0 to 47 are lane ``k``'s chains ``6k`` to ``6k+5``, chains 48 to 51 are the top's

Every input is registered or buffered at the pin, and every output comes from a
register through a buffer.

Symbol stream
-------------

A transfer takes place on a rising edge of ``clk_core`` with ``sym<k>_valid`` and
``sym<k>_ready`` both high. A lane delivers 448 symbols for each data block, with
``sym<k>_last`` on the 448th. Symbols of one block are delivered in time order.
Training blocks and blocks captured as channel estimate are not delivered.

The demapper may hold ``sym<k>_ready`` low for up to 16 consecutive cycles without
loss, if the FIFO has drained since the previous stall (a cycle with
``sym<k>_ready`` high and ``sym<k>_valid`` low). The output FIFO holds 16 symbols (15
entries and the output register) and keeps its last entry for a block's last symbol.
The entries in use include the output register.

.. list-table::
   :header-rows: 1

   * - arriving symbol
     - accepted while
   * - not a block's last
     - fewer than 15 entries are in use after the transfer on the same edge
   * - a block's last
     - fewer than 16 entries are in use before the transfer on the same edge

Every other symbol is dropped. A drop sets ``sym_drop`` in the lane's status.

The read side delivers symbols in pairs, with 2 or 3 cycles from the start of one
pair to the next (2,272 ps of fclk against 941 ps of ``clk_core``). At most 15
symbols arrive in any 17 consecutive cycles, and at most 16 in any 18. A stall of
``n`` cycles meets the symbols of the cycle before it, of its own ``n`` cycles and
of the first cycle with ``sym<k>_ready`` high. Within 16 low cycles an arriving
symbol finds at most 14 entries in use. After them at most 15 are in use, and the
first high cycle transfers one as the next symbol arrives, so nothing is lost
wherever the stall starts. A stall of 17 cycles drops a symbol when it starts
at the densest burst, 16 symbols in 18 cycles, and longer stalls drop more.

A block is open from its first transfer until the transfer of its last symbol. If
any symbol of a block is delivered, its last symbol is delivered, so a delivered
block always ends with ``sym<k>_last``, possibly short. A block of which no symbol
is accepted is absent from the stream.

A chip reset, a lane reset, a disable or a capture restart ends a block early. The
symbols already in the output FIFO are discarded, the cut block is not closed by
``sym<k>_last``, and ``block_cut`` is set in status if a block was open, except at a
chip reset, which clears the status. After the write of a lane reset, a disable or
a capture restart, ``sym<k>_valid`` falls at the latest on the 12th rising edge
after the edge that takes the last word of the write, before its response; a symbol
can still transfer on that edge. After ``rst_n`` falls, a lane's symbol stream can
continue for up to 12 cycles until the reset reaches it.

Configuration packets
---------------------

A request packet is one or two 32-bit words on ``cfg_*``, the last word marked by
``cfg_last``. A transfer takes place with ``cfg_valid`` and ``cfg_ready`` both high.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - header
     - [31]
     - 1 for a write, 0 for a read
   * - header
     - [30:16]
     - zero
   * - header
     - [15:0]
     - register address
   * - data (writes only)
     - [31:0]
     - value

Every request packet gets exactly one response word on ``sts_*``, with ``sts_last``
high.

.. list-table::
   :header-rows: 1

   * - request
     - response word
   * - read, one word
     - the register value (0 for an unused address)
   * - write, two words
     - ``0x8000_0000`` or the address
   * - read with more than one word, or write of one word or more than two
     - ``0xC000_0000`` or the address of the first word. The request has no effect

A header whose bits [30:16] are not zero addresses no register. The decoder takes
one request at a time. ``sts_valid`` rises on the 18th rising edge after the edge that
takes the request's last word, and on the next edge for a request of the wrong length.
``cfg_ready`` is low from the last word of
a request until its response has been accepted on ``sts_*``, so requests are served
in arrival order and a read returns the value left by every earlier write. The
decoder holds ``cfg_ready`` low while ``rst_n`` is asserted and raises it in the
first cycle after the reset synchronizer releases; a request in that cycle is served.

Registers
---------

Global registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x4644_4531
     - identification
   * - 0x0001
     - ``LANE_ENABLE``
     - RW
     - 0
     - [7:0] enable of lane 0 to 7
   * - 0x0002
     - ``LANE_RESET``
     - RW
     - 0
     - [7:0] soft reset of lane 0 to 7, held while 1
   * - 0x0003
     - ``CAPTURE_RESTART``
     - W1P
     - 0
     - [7:0] writing 1 starts a capture restart of that lane; reads 0
   * - 0x0004
     - ``ENGINE_STATUS``
     - RO
     - 0
     - [7:0] lanes waiting for the engine, [8] engine busy, [11:9] lane in service, up to 6 cycles old

Lane registers, at base ``0x0100 + 0x0010 * k``:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x0
     - ``START_COUNT``
     - RW
     - 0
     - [23:0] start count S. A write also loads S into the lane's fclk domain
   * - 0x1
     - ``FFT_SHIFT``
     - RW
     - 0x1FF
     - [8:0] bit ``s-1`` halves the output of FFT stage ``s``
   * - 0x2
     - ``IFFT_SHIFT``
     - RW
     - 0x000
     - [8:0] bit ``s-1`` halves the output of IFFT stage ``s``
   * - 0x3
     - ``TRACK_CFG``
     - RW
     - 0x0080_0060
     - [0] 16-QAM (0 for QPSK), [7:4] KP, [11:8] KI, [24:16] slicer unit
   * - 0x4
     - ``NOISE_VAR``
     - RW
     - 0
     - [23:0] noise term of the MMSE weight
   * - 0x5
     - ``WEIGHT_SHIFT``
     - RW
     - 0
     - [4:0] weight scale exponent Q
   * - 0x6
     - ``CE_BLOCK``
     - RW
     - 0
     - [15:0] block number to capture as channel estimate
   * - 0x7
     - ``CE_ARM``
     - W1P
     - 0
     - [0] arms the capture of ``CE_BLOCK``; reads 0
   * - 0x8
     - ``SWAP_BLOCK``
     - RW
     - 0
     - [15:0] block number at which the loaded weights become active
   * - 0x9
     - ``SWAP_ARM``
     - W1P
     - 0
     - [0] arms the swap at ``SWAP_BLOCK``; reads 0
   * - 0xA
     - ``STATUS``
     - RO, W1C
     - 0
     - sticky [0] ``ce_refused``, [1] ``swap_late``, [2] ``sym_drop``, [3] ``block_cut``, [4] ``ce_captured``; live [8] in reset, [9] reserved, [10] load complete, [11] active bank, [12] weights valid, [13] CE armed, [14] swap armed, [15] trained, [16] waiting for the engine, [17] in service
   * - 0xB
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - [23:0] the lane's fclk sample counter, at most 8 core cycles old
   * - 0xC
     - ``BLOCK_COUNT``
     - RO
     - 0
     - [15:0] block number at the phase tracker

Writing 1 to a sticky bit of ``STATUS`` clears it. An event in the same cycle as
the clearing write sets the bit again. Bits outside the listed fields read 0, and a
write to a read-only register is answered as a write and has no effect.

Lane state and its outcomes
---------------------------

Block numbers are counted by each unit from its first output built from real
samples. Block 0 is the block that starts at the first start mark after the lane
leaves reset or completes a capture restart. The CE capture compares its number at
the FFT output, the swap at the weighting input and the block kinds at the tracker.
Numbers are 16 bits wide and wrap. "At or after" block ``n`` means that
``(block - n) mod 65536`` is below 32768.

Each lane has one reservation, held from the start of a channel-estimate capture
until the weights computed from it are swapped in. It covers the lane's CE store and
its inactive weight bank.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - ``CE_ARM`` while a capture is already armed
     - the new arming replaces the old one, with the current ``CE_BLOCK``
   * - armed CE block reaches the FFT output while the reservation is free
     - captured into the CE store, reservation taken, arming cleared, the block is held at the tracker
   * - armed CE block reaches the FFT output while the reservation is held
     - not captured, ``ce_refused`` set, arming cleared, the block is still held at the tracker
   * - armed CE block number already passed
     - the arming waits for the number to come round again after the 16-bit wrap
   * - two or more lanes complete a capture in the same cycle
     - the engine serves waiting lanes in round-robin order, starting after the lane it served last. A lane waits at most once
   * - ``SWAP_ARM`` with the load complete at the armed block
     - the swap takes place at the first block at or after ``SWAP_BLOCK``; the reservation is released
   * - ``SWAP_ARM`` before the load is complete
     - ``swap_late`` is set when the armed block arrives, and the swap takes place at the first later block boundary with the load complete
   * - ``SWAP_ARM`` while a swap is armed
     - the new arming replaces the old one
   * - swap with no load outstanding
     - waits with ``swap_late`` set until a load completes
   * - CE armed for the block at which the armed swap takes place
     - not allowed, since that block is the training block (the design captures it after the swap)
   * - ``LANE_RESET`` or a disable during a capture or an engine service
     - capture abandoned, the engine drops the lane's service or queue slot, no weight write reaches the lane, reservation, load and both armings cleared, weights no longer valid
   * - ``CAPTURE_RESTART`` during a capture
     - capture abandoned, reservation released, armings cleared, loaded weights and tracker state kept
   * - ``CAPTURE_RESTART`` outside a capture
     - both armings cleared, a completed load and its reservation kept
   * - ``CAPTURE_RESTART`` during an engine service
     - the service finishes and the load completes
   * - ``CAPTURE_RESTART`` while the lane is in reset or disabled
     - ignored
   * - ``START_COUNT`` write while the aligner runs
     - the new S only sets the block phase for the next start after reset, disable or restart
   * - register write and a lane event in the same cycle
     - both take effect (sticky bits see note above)

The swap is decided at a block's last sample, where the first weight word of the next
block is read one sample ahead, or in any idle cycle before block 0. An arming or a
load that completes after that point counts at the next boundary. ``swap_late``
pulses once per arming, at the first block at or after the armed number if the swap
has not happened. After a reset or restart with the load complete, the swap takes
place at once and block 0 is the training block. Weight writes are ignored from load
complete until the swap. CE words leave as the block arrives, and an abandoned
capture leaves partial words in the store with no ``ce_done``. ``ce_done`` follows the
last word by one cycle. ``trained`` is set by the last symbol of a training block, and
``BLOCK_COUNT`` restarts at 0 after a reset or restart.

Lane reset and disable
----------------------

``LANE_RESET`` and a cleared ``LANE_ENABLE`` both reset the lane's core logic, its
fclk capture and FIFO write side, and the lane's state at the top (engine slot,
reservation, armings, load complete, active weights). They do not clear the sample
counter, S, or whether marks are being made. Sticky ``STATUS`` bits are kept. Only a
write of 1 and the chip reset clear them. The lane's clock gate closes only
after the core logic has been held in reset for 8 cycles, and opens 8 cycles before
the reset is released, so a disabled lane leaves reset with every register
defined. After release the lane waits for its next start mark, and it delivers no
symbols until a training block has passed.

A capture restart resets the fclk domain alone. The sample counter is cleared, and
no start mark is made until ``START_COUNT`` has been written again. Both FIFO pointers
are flushed by a four-phase handshake, the transforms drop the blocks in flight, and
the aligner waits for the next start mark. Loaded weights, the active bank and the
tracker's loop state are kept, so the first block that starts after the new mark is
delivered.

The clock gate stays open through a chip reset and closes 8 cycles after the release
if the lane is then disabled or in lane reset. A capture restart is ignored while the
lane is in reset, in the 8 cycles of its release, and while a restart is running.

Chip reset (``rst_n``) clears everything, the sample counter included. It must be
held low for at least 10 clk_core cycles, so that it reaches every slice of the band. S reads 0 and
counts as written, so marks start at count 0 until ``START_COUNT`` is written.
Writes of ``START_COUNT`` closer together than the crossing's round trip (about 3
fclk and 2 clk_core cycles) load the latest value. ``SAMPLE_COUNT`` reads 0 until the
fclk domain has left reset, and holds its value while a restart handshake runs. Each clock
domain leaves reset on its own clock. The lane's fclk domain enters reset at once,
with or without fclk, and leaves it two rising fclk edges after the release reaches
it (the count rule of the plan, section "Capture and crossing").

Lane partition ports
--------------------

Every lane port is registered inside the lane, except ``adc_data``, ``fclk`` and
``clk_core``, the static test controls ``test_mode`` and ``scan_en``, and
``sym_ready``, which must act in the cycle it is sampled and reaches the output
register through four gates. All ``ctl_*`` inputs come from registers at the top, and
pulses last one ``clk_core`` cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk_core``, ``fclk``
     - in
     - 1
     - south
     - clocks
   * - ``adc_data``
     - in
     - 16
     - south
     - ADC bus, both fclk edges
   * - ``rst_n``
     - in
     - 1
     - south
     - chip reset, synchronized to ``clk_core`` at the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - south
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - south
     - scan chains
   * - ``ctl_enable``, ``ctl_lane_reset``
     - in
     - 1
     - south
     - levels
   * - ``ctl_restart``
     - in
     - 1
     - south
     - pulse, starts a capture restart
   * - ``ctl_start_count``, ``ctl_start_load``
     - in
     - 24, 1
     - south
     - S and its load pulse
   * - ``ctl_fft_shift``, ``ctl_ifft_shift``
     - in
     - 9, 9
     - south
     - stage shift masks
   * - ``ctl_ce_arm``, ``ctl_ce_block``
     - in
     - 1, 16
     - south
     - CE arming pulse and block number
   * - ``ctl_swap_arm``, ``ctl_swap_block``
     - in
     - 1, 16
     - south
     - swap arming pulse and block number
   * - ``ctl_qam16``, ``ctl_kp``, ``ctl_ki``, ``ctl_slice_unit``
     - in
     - 1, 4, 4, 9
     - south
     - tracker settings
   * - ``stat_sample_count``
     - out
     - 24
     - south
     - sample counter in the clk_core domain
   * - ``stat_block``
     - out
     - 16
     - south
     - block number at the tracker
   * - ``stat_flags``
     - out
     - 8
     - south
     - [0] in reset, [1] reserved, [2] load complete, [3] active bank, [4] weights valid, [5] CE armed, [6] swap armed, [7] trained
   * - ``stat_events``
     - out
     - 5
     - south
     - one-cycle pulses [0] ``ce_refused``, [1] ``swap_late``, [2] ``sym_drop``, [3] ``block_cut``, [4] ``ce_captured``
   * - ``ce_valid``, ``ce_addr``, ``ce_data``
     - out
     - 1, 8, 4W
     - south
     - CE store write. Word ``a`` holds FFT output positions ``2a`` (bits [2W-1:0], real part low) and ``2a+1`` (bits [4W-1:2W])
   * - ``ce_done``
     - out
     - 1
     - south
     - pulse after the last CE word of a completed capture
   * - ``wt_valid``, ``wt_addr``, ``wt_data``
     - in
     - 1, 8, 64
     - south
     - weight write into the inactive bank. Word ``a`` holds the weights of positions ``2a`` (bits [31:0], real part in [15:0]) and ``2a+1`` (bits [63:32])
   * - ``wt_done``
     - in
     - 1
     - south
     - pulse after the last weight word: load complete
   * - ``sym_valid``, ``sym_ready``, ``sym_last``, ``sym_data``
     - out, in, out, out
     - 1, 1, 1, 20
     - north
     - symbol stream as at the top

The lane ignores ``wt_*`` and ``ctl_*`` pulses while it is in reset, and drives
``ce_valid``, ``ce_done`` and ``sym_valid`` low.
