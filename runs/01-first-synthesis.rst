First synthesis and the choice of W
===================================

The lane was synthesized with the project's script (``flow/synth.tcl``, RVT and LVT
at SS, ABC at 800 ps, macros as black boxes) at each accepted word width, with the
complete lane RTL of commit 7d2ee5a. Only the package constant changed between the
three runs.

.. list-table::
   :header-rows: 1

   * - W
     - lane cells
     - flops
     - eight lanes
   * - 9
     - 46,657
     - 7,049
     - 373,256
   * - 10
     - 49,487
     - 7,544
     - 395,896
   * - 11
     - 55,224
     - 8,012
     - 441,792

The plan estimated 30,000 cells per lane and 256,000 in all. Every width is above
that, so we set W to 9, the nearest. The transforms take most of the lane: at W = 10
the FFT had 18,830 cells and the IFFT 18,651, of which the two general twiddle
multipliers take about 3,250 each and the flop delay lines (32 samples down to 1)
about 4,500. The top without its lanes came to 30,327 cells, against 16,000 planned,
because the engine fed two datapaths to finish a lane in 520 cycles. The engine is
being reduced to one datapath at one bin per cycle, as the requirements state, with
a service bound of 560 cycles.

The model's fixed-point self-test gives the cost of the narrower word: the FFT's
median SNR against floating point falls from 40.0 dB at W = 10 to 33.4 dB at W = 9
(mask 0x155, 32 LSB rms at the ADC). With the cases regenerated at W = 9 the model's
decisions still match the transmitted symbols, with at most 4 errors in 9,408
symbols in any case against a limit of 1e-3, and the workload, phases, ce_race,
training, restart and config runs pass on the RTL at W = 9.

Not done: a synthesis of the whole top at each width, and timing at each width.
