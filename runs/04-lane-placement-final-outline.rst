Lane placement on the final outline
===================================

The lane was placed on its 78.30 x 236.25 um outline (commit ba19d8d, 4 threads,
``make place-lane``). Synthesis gave 48,648 cells and 7,152 flops with the tracker's
new input stage, and the cells and macros fill 53% of the core at the floorplan.

Three changes took the placed WNS from -234 ps on the planned outline to 0:

.. list-table::
   :header-rows: 1

   * - step
     - start utilization
     - placed utilization
     - WNS / TNS (ps)
   * - planned outline, 64 x 188 um
     - 81%
     - 89%
     - -234.2 / -7,925
   * - final outline
     - 51.7%
     - 57%
     - -238.1 / -8,189
   * - chains by clock domain, chain 0's ports bounded as crossings
     - 51.7%
     - 57%
     - -199.8 / -7,868
   * - repair before and after legalization, SLVT allowed
     - 53.1%
     - 58%
     - +1.55 / 0
   * - final RTL (tracker input stage), commit ba19d8d
     - 53.0%
     - 58%
     - 0 / 0 (worst +14.6)

Synthesis without Yosys's ``memory_dff`` folding (``-nordff``) kept the ROM address
registers ahead of their tables and gained 17 ps on the same netlist. Repair used
no SLVT cells in the end (0.0% of 51,233 cells by ``make check-vt-lane``).

The worst paths are now the tracker's derotation from the phasor queue (19 levels,
879 ps arrival), the twiddle multiply ahead of IFFT stage 7 (18 levels, 857 ps), and
``ce_data[28]``, whose port register synthesis merged with an internal register, so
placement pulls it 54 um from the edge. Hold is worst at -19 ps on the band port
registers, which the -40 ps minimum input delay allows; it is repaired after the
clock tree.

Chains: chain 0 holds the 391 fclk flops (16 falling-edge capture flops first),
chains 1 to 5 hold 1,341 to 1,345 clk_core flops each, with one lockup latch where
chain 1 passes from the ungated to the gated branch. ``make scan-shift-lane``
shifts a pattern through all six chains of the placed netlist, and fails chains 1
and 2 only when their first scan inputs are swapped.

Not run: clock trees, hold repair, routing.
