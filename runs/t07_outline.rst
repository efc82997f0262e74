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
     - see below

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

