t01: first placement of the top
===============================

The first top placement used the 16-lag partition's abstract. The strips set
the die's height to 434 um, and the top's rows were 21.4% used. Timing missed
by 519 ps, entirely in the top's own logic depth:

::

   -519  u_collector_k.summary_pending -> u_diff.message_held[*]
   -393  corr_gate_open -> u_diff.snapshot_t1/t2/t3
   -268  u_diff.t4_carry16 -> meas_t4[63]
   -193  u_msg_port.read_peer -> read_word
   -180  u_diff.latency_pair -> latency_product
   -113  u_servo.accumulate_sum -> total_low_carry

The differencing unit now grants one peer per cycle with all exchange and
epoch compares in parallel, forms the upper t4 segments with and without a
carry, and multiplies the crossing latency in four registered steps. The
servo splits its adds into segments, and the message port captures read words
through one-hot requests. The 8-lag partition was reshaped so that the die is
near square.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - WNS before repair (ps)
     - WNS (ps)
     - top cells
   * - t01
     - 354.2 x 434.2
     - no repair in that run
     - -519
     - 58,729
   * - t02
     - 359.4 x 360.7
     - -306.1
     - +1.4
     - 53,994

The top is still about 46,000 cells at synthesis against the estimated
16,000. Most of it is the per-peer message, report and pending state of the
differencing unit (22,209 cells, 5,201 flops).
