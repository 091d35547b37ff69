Lane placement on the frozen outline
====================================

The lane was placed again (``make place-lane``, 8 threads) on the outline that
the RTL freeze fixes. Synthesis of the frozen RTL gives 48,656 cells and 9,104
um2 of cells and macros, which filled 53.1% of the 78.30 x 236.25 um lane of
run 4. Requirement item 7 fixes the outline from 52% starting utilization, so the
lane is widened by 28 sites to 79.812 x 236.25 um with the height unchanged.

::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 79.812 236.250 ) um
    [INFO IFP-0102] Core area:                        17508.860 um^2
    [INFO IFP-0103] Total instances area:              9104.425 um^2
    [INFO IFP-0104] Effective utilization:                0.520

With eight lanes, 12 um channels and 5 um margins, the top's die becomes 732.3 x
288.3 um (211,105 um2, 2.54:1), which is the outline of the freeze.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 (78.30 um)
     - run 6 (79.812 um)
   * - starting utilization
     - 53.1%
     - 52.0%
   * - placed cell area
     - 9,911 um2 (58%)
     - 9,919 um2 (57%)
   * - WNS, worst slack (ps)
     - 0, +14.6
     - 0, +12.0
   * - worst hold before repair (ps)
     - -19
     - -19
   * - global-route overflow
     - 0
     - 0

The chains are unchanged (391 fclk flops on chain 0, 1,341 to 1,345 on chains 1 to
5). The floorplan, scan and Vt checks were not rerun on this placement before it
went on to the clock tree, and the next full pass repeats them.
