p01: first placement of the partition
=====================================

The partition was synthesized at 16 lags with the default Yosys adders and
ABC script, and placed without timing repair. It missed by 790 ps, and
repair_design grew the 56,304 synthesized cells to 78,106.

::

   wns_ps -790.0
   tns_ps -565867.8
   cells 78106
   Startpoint: u_corr.sample_q[1]
   Endpoint: u_corr.product_i[1][39]
    1640.7   data arrival time
   -790.0   slack (VIOLATED)

The worst path fanned the correlator's sample out through four buffer levels
to every lane and then through a Booth product whose final adder was a ripple
chain. Three changes followed. Synthesis now maps Booth multipliers with
Kogge-Stone carries, the flow repairs timing after placement, and the
correlator forms the sample's multiples once, copies them into one register
bank per four lanes and keeps its sums in carry-save form.

.. list-table::
   :header-rows: 1

   * - run
     - lags
     - synthesized cells
     - placed cells
     - WNS (ps)
   * - p01
     - 16
     - 56,304
     - 78,106
     - -790.0
   * - p02
     - 16
     - 46,564
     - 47,049
     - -1.2
