Lane placement on the planned outline
=====================================

The lane was taken through synthesis, floorplan, power grid, scan replacement and
placement on the plan's 64 x 188 um outline, with the RTL at W = 9 and six scan
chains (commit 4e0e7f5, 4 threads).

The outline is too small. Synthesis gave 46,103 cells and 7,045 flops, and the
cells with the eight macros fill 86% of the core before scan and 89% after repair,
against the 52% starting utilization that the requirements set:

::

    Design area 9701 um^2 89% utilization.
    wns max -234.20
    tns max -7925.40

The worst path is not functional. It runs from a clk_core register into the scan
input of a falling-edge fclk capture flop:

::

    Startpoint: u_fifo.read_sample[3]_reg
    Endpoint: u_capture.fall_data[15]_reg      slack -234.2

ASAP7's scan flops time SI whatever scan_en is, so a chain that passes from the
clk_core domain to the fclk domain appears as a cross-clock path in functional
mode. The worst functional paths come next, from the IFFT's last output register
through the tracker's derotation to its first loop register, about 30 gate levels
and 1,059 ps of arrival against 873 ps required:

::

    Startpoint: u_ifft.u_stage9.out_im[5]_reg
    Endpoint: u_tracker.first_im[3]_reg        slack -186.3

The fixes that follow: the lane grows to 78.30 x 236.25 um, which keeps the die at
5:2 with 12 um channels (720.4 x 288.2 um) and gives about 52% at the start; the
fclk-domain flops get a chain of their own; synthesis keeps ROM address registers
ahead of the tables (-nordff); the tracker registers its input and prepares the
input side of the derotation there, outside the loop; and repair may use SLVT cells
on the worst paths within the 35% limit.

Not checked in this run: hold repair, clock trees, routing.
