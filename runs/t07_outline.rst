t07 to t09: the top at its outline
==================================

Run t06 left the top at 25.9% on a 130,852.6 um2 die, with the correlation
buffers in two columns, a gate column and a narrow east region. Runs t07 to
t09 rebuilt the top's floorplan along the data flow: an rx buffer column on
the west edge, the strips on a 43.2 um pitch, one correlation buffer beside
each strip facing a collector channel, and the timestamp buffers at the
north-east corner facing the same channel. The collector channel is widened
until the top's own cells fill 52% of the rows outside the rx column.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - t07
     - first build at the outline, channel 14.7 um, die 315.4 x 349.4 um
     - placement -12.3 ps; global route without overflow after 34 extra passes, 699,816 um of wire, setup -110.0 ps before repair and -63.2 ps after; hold repair stopped on RSZ-0025
   * - t08
     - rx column left out of the utilization, channel 17.7 um, die 318.4 x 349.4 um, port registers on roots of their own
     - clock tree stage +0.3 ps, hold +4.8 ps; the trunk's nets were read with the signal wire estimate
   * - t09
     - trunk nets marked as clock nets, branches balanced on an M7 estimate, one pad at a time
     - routed to GDS with no router violation; setup -69.5 ps, hold -26.9 ps at FF on extracted wires

t07's hold repair stopped because the resizer counts the partitions and SRAMs,
83% of the core, into its utilization, against a limit of 80%. The limit is
lifted for the top, whose rows bound the cells.

On t08 the clock stage put the partitions' sinks at 556 to 604 ps and the
always-on registers up to 636 ps on its estimate. The trunk's nets, made by
``insert_buffer``, were signal nets, so the estimate read them with the kit's
average signal wire (32 ohm/um) where the clock estimate reads M5 or M7. On
the first routed top (t06), the M7 estimate read the extracted insertion 3 to
22 ps early at every kind of sink (partition gates, partition pins,
collectors, time-of-day port registers, SRAM pins), where the M5 estimate read
12 to 64 ps late and unevenly. t09 marks the trunk's nets as clock nets and
balances the branches on M7, 15 ps before the target.

On t09 the tree stage put every ``clk_core`` sink between 502.7 and 569.7 ps
on its M7 estimate and the port registers between 523.4 and 544.2 ps. Global
routing had no overflow after 12 extra passes (679,084 um of wire) and
detailed routing left no violation.

.. list-table:: Global route estimate against extraction, run t09
   :header-rows: 1

   * - figure
     - estimate
     - extracted
   * - setup (ps)
     - -63.8
     - -69.5
   * - hold at SS (ps)
     - +10.5
     - +18.4
   * - hold at TT (ps)
     - -18.2
     - -11.5
   * - hold at FF (ps)
     - -32.6
     - -26.9
   * - slew pins over the limit
     - 21
     - 18

The worst setup path is the reset bound from ``ring_rst_n`` into
``u_peer_0/ring_in_valid``, which the partition's abstract reads with its
internal clock latency. At FF the servo branch, built mostly of pads, reaches
``u_diff`` registers at 271 ps while the msg port registers, behind more wire,
are clocked at 400 ps, so hold repair at 12 ps of margin gave up on paths whose
setup it would break.

A repair on the extracted wires (137 cells changed, 287 nets touched) failed
in the router's connectivity check, on nets it had not touched, and a
threshold-swap repair stopped the timer, so the stage after routing now only
reports the extracted figures. The sign-off run, the clock report, flat
timing and IR on t09 were started after routing and are not recorded here.
