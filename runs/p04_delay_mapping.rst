p04: delay-driven logic mapping
===============================

At 8 lags the re-pipelined datapath still missed by 107 ps (p03), on 33 to
38-bit adders in the peak search and the interpolator:

::

   tte_peak    70 endpoints  worst -107.2 ps  best_before -> side_sum
   tte_interp  29 endpoints  worst  -82.2 ps  rows1 -> horner1

The default ABC script rebuilt the registered Kogge-Stone adders into chains
of 18 to 22 gates, whatever the -D target. The synthesis script now maps with
structural choices, delay-driven mapping and sizing. Before placement this
moved the peak search from -301 to +133 ps and the interpolator from -7.5 to
+235 ps, for 11% and 0.6% more cells.

.. list-table::
   :header-rows: 1

   * - run
     - mapping
     - WNS before repair (ps)
     - WNS (ps)
     - placed cells
   * - p03
     - default script
     - -414.3
     - -107.2
     - 38,332
   * - p04
     - choices, delay mapping, sizing
     - -7.3
     - +6.1
     - 38,027

The lag count had been set to 8 between p02 and p03 (the nearest to the
planned 24,000 cells in the accepted range). The partition stays at about
38,000 cells, 58% over the estimate, mostly in the interpolator (14,480 cells)
and the correlator (11,004 cells at 8 lags).
