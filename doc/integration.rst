Integration notes
=================

Latten-TTE reaches the chip as one hard block, ``tte_top``, built in ASAP7
for a core clock of 941 ps. It holds eight copies of the partition
``tte_peer`` and ten SRAMs, and you place it, clock it and time it as one
macro. The ports and registers are specified in Latten-TTE interface, and the
design in Latten-TTE specification. Every figure here comes from the hand-off
views that ``make views`` built on the routed top of run t16 and the routed
partition of run p10, or on their clean rebuilds t17 and p11 (release 1.0),
or from the sign-off and the project's checks of those runs, and each table
or sentence names its run. t17 and p11 give every figure of t16 and p10.


Views
-----

``make views`` writes the views of both levels into ``build/views/``, one
folder for each level, from the final databases in ``build/tte_peer`` and
``build/tte_top``. It never builds a level: it fails if a final database is
missing, and it runs again only where the content of a database has changed.
It then checks every view and writes ``build/views/views_report.txt``. On t17
and p11, at commit d5e5f6d, every view was written and the check passed, and
its three fault cases (the partition's fast views given as its slow ones, one
setup arc moved by 5 ps, and the slow view read for hold in place of its early
view) failed as they must (``runs/t17_early_views.txt``). Release 1.0 itself,
commit 23cd34c, writes the same views without the early ones
(``runs/t17_views.txt``).

.. list-table:: Views of each level (LEVEL is ``tte_top`` or ``tte_peer``)
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - file
     - content
   * - layout
     - ``LEVEL.gds``
     - The routed layout with the cells' layouts. The top's holds the partition's layout in its eight copies. The SRAMs are empty cells named ``fakeram_256x64`` and ``fakeram7_64x256``, because the kit gives them an abstract view and no layout.
   * - netlist
     - ``LEVEL.v``, ``LEVEL_power.v``
     - The final netlist, without and with the ``VDD`` and ``VSS`` ports. The top's netlist instances ``tte_peer``, so read the partition's netlist with it.
   * - abstract
     - ``LEVEL.lef``
     - The outline, every pin, obstructions over every occupied layer, and the supply pins on the level's top layer (M9 at the top, M6 in the partition).
   * - timing
     - ``LEVEL_CORNER.lib``, ``LEVEL_CORNER_early.lib``, for ``slow``, ``typical`` and ``fast``
     - A timing model for each corner, and an early model beside it for hold, described below.
   * - parasitics
     - ``LEVEL.spef``
     - The extraction of the routed wires. The kit has one set of extraction rules, so this one file serves all three corners.
   * - constraints
     - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - The functional and shift modes at each corner, standing on their own, described below.
   * - clock report
     - ``LEVEL_clocks_slow.txt``, ``LEVEL_clocks_fast.txt``, ``tte_top_clock_report_slow.txt``
     - Clock arrival by region for every clock, at SS and at FF, and the project's own ``clk_core`` report at SS with its targets.

Timing models
~~~~~~~~~~~~~

Each Liberty view is written in a session of its own, with only its corner's
cell libraries loaded, from the routed database and its extraction, with
propagated clocks and the functional constraints. The constraints are read
without their driving cells and with 60 ps of transition at every input, since
your own cells drive the pins. The setup and hold values at the inputs hold
for that transition, so every data input carries a ``max_transition`` of
60 ps, and your cells must drive it no slower. The setup and hold values carry
the SDC's 5% on-chip variation. The delay arcs, from a clock to an output and
from an input to an output, are nominal and take the derates of your own
timing run.

Each output has one arc from each clock, and in ``LEVEL_CORNER.lib`` that arc
comes from the latest path to the output, so read alone for hold the model
would show the output changing later than it can: by up to 90.0 ps at the
top (``msg_out_valid`` at SS) and 31.5 ps in the partition (``rpt_last``).
``LEVEL_CORNER_early.lib`` is the same model with each clock to output arc
moved to the earliest path that a register launches to that output, found
without derates as the arcs are. Read both, the model for setup and the early
model for hold::

   read_liberty -max tte_top_slow.lib
   read_liberty -min tte_top_slow_early.lib

The resets are bounded by one core period from the pin to every register (see
Resets), an exception that a Liberty view cannot carry, so the views have no
arcs from a reset to the registers.

``make views`` times every port twice at every corner: once on the routed
netlist with its extraction, and once on the two models in a netlist of the
same ports, both with the same stand-alone SDC and with the inputs driven as
the views were written. Setup and hold at every port, each edge on its own,
must agree within 3 ps, or the command fails. Reset inputs are not compared.
At the top, every session that reads the partition's model reads its early
model for hold as well.

.. list-table:: Liberty views against the layout in func mode, view slack minus layout slack in ps (``make views`` on t17 and p11, commit d5e5f6d)
   :header-rows: 1
   :widths: 14 12 18 18 18 20

   * - level
     - corner
     - setup, inputs
     - setup, outputs
     - hold, inputs
     - hold, outputs
   * - ``tte_top`` (estimate)
     - slow
     - 0.0
     - +0.2 to +1.4
     - 0.0
     - -1.2 to -0.2
   * - ``tte_top`` (estimate)
     - typical
     - 0.0
     - +0.2 to +1.3
     - 0.0
     - -1.2 to -0.2
   * - ``tte_top`` (estimate)
     - fast
     - 0.0
     - +0.2 to +1.3
     - 0.0
     - -1.2 to -0.2
   * - ``tte_peer``
     - slow
     - 0.0
     - +0.2 to +0.3
     - 0.0
     - -0.3 to -0.2
   * - ``tte_peer``
     - typical
     - 0.0
     - +0.2 to +0.3
     - 0.0
     - -0.3 to -0.2
   * - ``tte_peer``
     - fast
     - 0.0
     - +0.2 to +0.3
     - 0.0
     - -0.3 to -0.2

The early models move the arcs earlier by up to 95.0 ps at the top and 33.3
ps in the partition at SS, 84.7 and 24.0 ps at TT, and 79.6 and 17.9 ps at
FF. With the model alone, hold at an output read up to 90.0 ps late at the
top and 31.5 ps in the partition (``runs/t17_views.txt``).

The top's views are written with the partition's Liberty views from the same
command. The top's flow and its sign-off read the partition's abstract from
the top's own build, and ``make views`` notes that the two differ at every
corner. The abstract's delay arcs are about 8 to 9 ps later at SS, and its
setup and hold values are the same. The abstract has no early model, so the
top's flow and sign-off read hold from the partition's outputs into the top
late by up to the partition's figures above; flat timing across both levels
(``make check-flat``) times those paths whole and passes.

Constraints
~~~~~~~~~~~

The SDC views are written from the final netlist after the flow's own
constraints are read, with every name and variable expanded, so that none
sources a file. The flow's constraints time the ports of each clock from one
reference register (see Port budgets). In the views that reference is
resolved to numbers: each port delay counts from the clock edge at the clock
pin, with the reference register's arrival at that corner added for an input
and subtracted for an output, so the numbers differ by corner. The resets'
bound to an output ignores clock arrivals, so it is written again for each
output that a reset reaches, less that output's reference arrival. In the
func view at SS that is 381.45 ps from every reset pin to ``corr_out_valid``,
``msg_in_ready`` and ``msg_out_valid``.

Every port's slack under the view, each edge on its own, is checked against
its slack under the flow's constraints, within 0.1 ps. On t16 and p10 the
largest difference was 0.01 ps, over 2,820 port checks at the top and 624 in
the partition for each mode and corner. The reason for each exception is
written beside it in the flow's constraints, ``flow/sdc/tte_top.func.sdc`` and
``flow/sdc/tte_top.shift.sdc``.


Placing the block
-----------------

.. list-table:: Outline of ``tte_top`` (``make views`` on t16)
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - 318.384 x 349.380 um, origin at the south-west corner, orientation R0
   * - pins
     - 715 signal pins on the outline, each 0.5 um deep and 0.024 um wide, on M4 on the east and west edges and on M5 on the north edge
   * - obstructions
     - M1 to M9 over the outline from 1.381 um above the south edge. Treat the whole outline as blocked.
   * - keep-out
     - none outside the outline. The block's own rows stand 2.16 um inside each edge.
   * - supply pins
     - ``VDD`` and ``VSS`` on M9, 29 vertical straps each, 1.6 um wide every 10.8 um, each ``VSS`` strap 3.2 um west of a ``VDD`` strap

.. list-table:: Pins by edge (``make views`` on t16)
   :header-rows: 1
   :widths: 12 10 50 28

   * - edge
     - layer
     - ports
     - span
   * - east
     - M4
     - ``corr_out_peer``, ``corr_out_valid``, ``corr_out_word``, ``clk_core``, ``core_rst_n``, ``tod_in_strobe``, ``tod_in_time``, from south to north
     - y 142.0 to 215.4 um
   * - west
     - M4
     - ``rx_clk_k``, ``rx_rst_n_k``, ``rx_data_k``, ``rx_valid_k``, chain 0 at the north
     - one group of 35 pins beside each partition, from y 3.7 to 345.6 um
   * - north
     - M5
     - ``ring_*``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``, ``msg_in_*``, ``msg_out_*``, from west to east
     - x 248.8 to 315.5 um

The block routes its signals on M2 to M7 and carries its power on M8 and M9,
so it leaves no layer over its outline for your routing. Bring every signal to
its pin from outside the outline on the pin's layer. Your bumps feed the M9
straps directly (see Power).


Clocks
------

``clk_core`` enters on M4 at the middle of the east edge (y 174.7 um). The
trunk was built for no source latency. Its pads bring the mean insertion at
SS to about 545 ps counted from the pin, and no SDC view sets a source
latency, so the delay of your tree up to the pin adds to every arrival below.
Inside, the trunk reaches the eight partitions and the top's regions through
eleven regional gates, and every gate is open in shift mode. Latten-TTE
specification, sections Clock gating and Budgets, gives the clock structure.

The PLL and the radio timing unit sit side by side across the die from the
block, and the timing unit's registers talk to the block's port registers over
an unregistered, repeated route. Clock the timing unit's registers at the same
time as the block's timing interface registers, which is the pin's arrival
plus their mean in the table of port registers below. The 612 ps of external
delay each way then holds the timing unit's clock to output or setup, the
route across the die, and any skew between the two clocks.

For your clock tree, treat the ``clk_core`` pin as one sink with the block's
insertion below it. The spread inside the block is timed inside it, and both
levels pass sign-off with it, so your tree needs only the pin and the mean at
the port registers. Use the late figures at SS for setup and the early
figures at FF for hold where your registers meet the block's. The spread
across all sinks misses the specification's targets for insertion and skew
(see Not signed off).

.. list-table:: ``clk_core`` arrival after the pin by region, late arrival in ps, with 5% OCV (``make views`` on t16 and p10)
   :header-rows: 1
   :widths: 22 9 15 9 9 15 9 9

   * - region
     - sinks
     - SS, min to max
     - SS mean
     - SS skew
     - FF, min to max
     - FF mean
     - FF skew
   * - ``u_peer_0``
     - 4,343
     - 563.3 to 600.1
     - 577.9
     - 36.8
     - 349.4 to 380.0
     - 363.1
     - 30.5
   * - ``u_peer_1``
     - 4,343
     - 565.4 to 602.2
     - 580.0
     - 36.8
     - 350.6 to 381.1
     - 364.2
     - 30.5
   * - ``u_peer_2``
     - 4,343
     - 563.7 to 600.5
     - 578.3
     - 36.8
     - 336.2 to 366.8
     - 349.9
     - 30.5
   * - ``u_peer_3``
     - 4,343
     - 562.5 to 599.3
     - 577.1
     - 36.8
     - 335.4 to 365.9
     - 349.0
     - 30.5
   * - ``u_peer_4``
     - 4,343
     - 549.3 to 586.1
     - 563.9
     - 36.8
     - 317.7 to 348.3
     - 331.4
     - 30.5
   * - ``u_peer_5``
     - 4,343
     - 548.8 to 585.6
     - 563.4
     - 36.8
     - 317.5 to 348.1
     - 331.2
     - 30.5
   * - ``u_peer_6``
     - 4,343
     - 536.8 to 573.6
     - 551.4
     - 36.8
     - 322.2 to 352.8
     - 335.9
     - 30.5
   * - ``u_peer_7``
     - 4,343
     - 537.8 to 574.6
     - 552.4
     - 36.8
     - 323.1 to 353.7
     - 336.8
     - 30.5
   * - ``corr``
     - 688
     - 507.2 to 576.8
     - 549.2
     - 69.6
     - 267.6 to 331.7
     - 303.7
     - 64.2
   * - ``msg``
     - 1,584
     - 533.0 to 587.3
     - 559.9
     - 54.3
     - 280.2 to 323.8
     - 296.3
     - 43.7
   * - ``servo``
     - 6,387
     - 540.6 to 640.0
     - 560.2
     - 99.4
     - 296.5 to 350.2
     - 310.3
     - 53.7
   * - always on
     - 1,645
     - 534.3 to 696.6
     - 559.5
     - 162.3
     - 284.1 to 411.4
     - 305.1
     - 127.3
   * - SRAM clock pins (estimate)
     - 10
     - 532.3 to 574.8
     - 555.7
     - 42.4
     - 282.9 to 334.3
     - 305.3
     - 51.5
   * - timing interface registers
     - 117
     - 544.2 to 551.6
     - 547.3
     - 7.3
     - 285.8 to 293.0
     - 289.9
     - 7.2
   * - message port registers
     - 262
     - 533.0 to 592.4
     - 551.8
     - 59.3
     - 280.2 to 345.6
     - 292.8
     - 65.5
   * - all sinks
     - 45,058
     - 507.2 to 696.6
     - 566.1
     - 189.4
     - 267.6 to 411.4
     - 336.4
     - 143.9

The port registers also count in their own region (``msg`` or always on).
The skew of a region is the spread of its late arrivals.

.. list-table:: Mean clock arrival at the port registers after the clock pin, ps, with 5% OCV (``make views`` on t16 and p10)
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - registers
     - clock
     - SS late
     - SS early
     - FF late
     - FF early
   * - timing interface (``tod_in_*``, ``corr_out_*``), 117 registers
     - ``clk_core``
     - 547.3
     - 480.7
     - 289.9
     - 255.3
   * - message port (``msg_*``), 262 registers
     - ``clk_core``
     - 551.8
     - 479.7
     - 292.8
     - 255.1
   * - ring (``ring_*``), 59 registers
     - ``ring_clk``
     - 433.9
     - 380.7
     - 255.1
     - 223.5
   * - sample capture of each chain, 33 registers
     - ``rx_clk_k``
     - 152.9 to 153.1
     - 128.9 to 129.0
     - 83.6 to 83.7
     - 70.8 to 70.9

The figures count from the clock edge at the pin, with the SDC's driving cell
(``BUFx4_ASAP7_75t_R``) on it, as every SDC view assumes. A stronger driver
brings every arrival a little earlier. The clock reports among the views give
the earliest, mean and latest arrival of every clock in each region, late and
early.

Each ``rx_clk_k`` is forwarded by the front end with its samples and enters
on M4 on the west edge beside its partition, among its chain's 35 pins. It
reaches only that partition's capture registers and sample FIFO. Its 916 ps
input delay counts from ``rx_clk_k`` at the pin, not from a reference
register, so route the clock and its 33 data pins from the front end with
equal delay. ``ring_clk`` enters on M5 at the west end of the north pins
(x 248.8 um) and threads the top's ring node and then every partition's. Its
4,919 sinks are reached in 392.2 to 501.8 ps at SS (late), and its budgets
count from its own reference register.


Port budgets
------------

Every clocked budget except the samples' counts from one reference for its
clock, and the minimum external delay is 0 at every port. The specification
references the ``clk_core`` budgets to the mean clock arrival at the port
registers, 545 ps after the pin at SS, and the project's clock report holds
the timing interface registers within 545 +/- 25 ps (544.2 to 551.6 ps on
t16). The constraints take the reference from one register, the top register
whose arrival lies nearest the mean over the top's own 10,304 ``clk_core``
registers, each taken midway between its early and late arrival (522.7 ps at
SS in t16's release sign-off). Sign-off holds every one of the 384 port
registers within 47.1 ps of that mean at every corner, and in t16's release
sign-off they lie within 36.8 ps. ``ring_clk`` takes its reference
in the same way among the top's ring registers. The SDC views carry that
register's arrival at each corner as numbers.

.. list-table:: Arrival of the reference register after the clock pin in the func SDC views, ps (``make views`` on t16)
   :header-rows: 1
   :widths: 20 20 30 30

   * - clock
     - corner
     - late, for setup
     - early, for hold
   * - ``clk_core``
     - slow
     - 559.55
     - 485.39
   * - ``clk_core``
     - typical
     - 398.53
     - 345.99
   * - ``clk_core``
     - fast
     - 306.94
     - 267.12
   * - ``ring_clk``
     - slow
     - 427.89
     - 375.46
   * - ``ring_clk``
     - typical
     - 310.31
     - 272.66
   * - ``ring_clk``
     - fast
     - 245.87
     - 215.47

For example, the func view at SS sets the maximum input delay of
``tod_in_time`` to 1,171.55 ps after the edge at the ``clk_core`` pin
(612 + 559.55 ps). The shift views' ``clk_core`` reference differs from these
by at most 3.0 ps.

.. list-table:: Budgets in func mode
   :header-rows: 1
   :widths: 28 10 14 16 32

   * - ports
     - edge
     - clock
     - external delay
     - reference
   * - ``tod_in_time``, ``tod_in_strobe``
     - east
     - ``clk_core``
     - 612 ps in
     - ``clk_core`` reference, at the timing interface registers (545 ps at SS)
   * - ``corr_out_word``, ``corr_out_peer``, ``corr_out_valid``
     - east
     - ``clk_core``
     - 612 ps out
     - ``clk_core`` reference, at the timing interface registers (545 ps at SS)
   * - ``msg_in_valid``, ``msg_in_data``, ``msg_out_ready``
     - north
     - ``clk_core``
     - 376 ps in
     - ``clk_core`` reference
   * - ``msg_in_ready``, ``msg_out_valid``, ``msg_out_data``
     - north
     - ``clk_core``
     - 376 ps out
     - ``clk_core`` reference
   * - ``ring_in_*``
     - north
     - ``ring_clk``
     - 5 ns in
     - ``ring_clk`` reference
   * - ``ring_out_*``
     - north
     - ``ring_clk``
     - 5 ns out
     - ``ring_clk`` reference
   * - ``rx_data_k``, ``rx_valid_k``
     - west
     - ``rx_clk_k``
     - 916 ps in
     - ``rx_clk_k`` at its pin
   * - ``core_rst_n``, ``ring_rst_n``, ``rx_rst_n_k``
     - east, north, west
     - none
     - asynchronous
     - one core period from the pin to every register inside
   * - ``scan_in``, ``scan_out``
     - north
     - the chain's clock
     - 376 ps on ``clk_core``, 814 ps on ``rx_clk_k``, 5 ns on ``ring_clk``, in and out
     - the chain's clock reference
   * - ``scan_en``, ``test_mode``
     - north
     - none
     - static
     - held at 0 in func mode and at 1 in shift mode

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. In shift
mode every clock runs at 100 MHz and the clocked ports keep these budgets,
except the scan ports, which get 3 ns in and out, and the samples, which are
bounded by one core period as asynchronous inputs, since no sample is taken
while the chains shift. Latten-TTE specification, section Budgets, derives
what each budget leaves inside the block.


Resets
------

Each clock domain has its own active-low reset, which asserts asynchronously
and is released through a synchronizer in its own domain. Hold each reset low
for at least 40 ns, four cycles of ``ring_clk``, with ``clk_core`` and
``ring_clk`` running for at least 40 ns of it. Only ``rx_clk_k`` may be
stopped through a reset. No order is required between the resets, and each can
be asserted and released alone or with the others. At power-up, assert all of
them together with every clock running. After a core reset, send an apply to
every ring node before you enable windows, because the core's copies of the
ring registers are cleared while the ring keeps its values. Inside the block
each reset is bounded by one core period from the pin to every register, and
hold is not checked on the resets. Timed flat across both levels on t16, the
closest reset path to that bound is ``core_rst_n`` into ``u_peer_0`` with
97.5 ps to spare at SS.

.. list-table:: One reset alone, at the ports
   :header-rows: 1
   :widths: 14 10 38 38

   * - reset
     - minimum
     - while it is low
     - after it rises
   * - ``core_rst_n``
     - 40 ns
     - ``msg_in_ready``, ``msg_out_valid`` and ``corr_out_valid`` are 0, and ``tod_in_strobe`` is ignored. A read request that was taken and not answered is dropped, so repeat it.
     - Counting the first whole core cycle after the release as the first, ``msg_in_ready`` rises no earlier than the fourth. Load the time of day again with a strobe in the fourth cycle or later, since one in the first two is ignored and one in the third may be.
   * - ``ring_rst_n``
     - 40 ns
     - ``ring_out_valid`` is 0 and no byte is taken. Windows, servo and scheduler run on with the set applied last.
     - Start the first frame 8 ring cycles after the release. An apply is refused for at most 8 ring cycles.
   * - ``rx_rst_n_k``
     - 40 ns
     - Chain k takes no sample, and a window open on it is abandoned, so no measurement is sent for it. The other chains run on.
     - Samples are taken again at most 20 core cycles after the release.

Latten-TTE specification, section Resets, gives what each reset clears, and
Latten-TTE interface, section Ports around a reset, gives the first transfer
after each one.


Power
-----

The chip is assembled flip-chip, and the IR figures assume the feed model of
Latten-TTE specification, section Power, Feed model. A full array of copper
pillar bumps on a 40 um pitch is aligned to the block, with bump (i, j) at
x = 20 + 40 i um and y = 20 + 40 j um from the south-west corner. It is
``VDD`` where i + j is even and ``VSS`` where it is odd, which gives 8 x 9
bumps over the block, 36 on each rail. Each bump lands on a 16 um square pad
that joins every M9 strap of its rail under it, and sign-off feeds the grid at
points 4 um apart along those straps (194 on ``VDD`` and 204 on ``VSS``).

Static IR drop may reach 2.5% of each rail across the whole block, from the
bump to the cell: 1.0% inside a partition and 1.5% at the top. The drop in
your package and bumps comes on top of that. Sign-off judges the drop at the
typical corner, at 0.7 V.

.. list-table:: Power and IR drop at the typical corner
   :header-rows: 1
   :widths: 46 32 22

   * - figure
     - value
     - run
   * - static IR drop at the top, ``VDD`` and ``VSS`` (estimate)
     - 1.08% (7.55 mV) and 1.49% (10.4 mV), against 1.5%
     - t16, release sign-off
   * - static IR drop inside a partition, ``VDD`` and ``VSS``
     - 0.31% (2.15 mV) and 0.33% (2.30 mV), against 1.0%
     - p10, sign-off
   * - power in func mode, sustained workload (estimate)
     - 142.3 mW
     - t16, release sign-off
   * - of which the eight partitions
     - 104.8 mW, 13.1 mW each
     - p10, sign-off
   * - of which the ten SRAMs (estimate)
     - 27.4 mW, with 2 mW each added to their Liberty power
     - t16, release sign-off
   * - of which the top's own cells
     - 10.1 mW
     - t16, release sign-off
   * - power in func mode, every regional gate closed
     - not measured
     -
   * - power in shift mode at 100 MHz
     - not measured
     -

The two levels' worst drops, added, stay within 2.5% on each rail (1.39% on
``VDD`` and 1.82% on ``VSS``). The top's IR analysis draws each partition's
current at the 13.1 mW of the partition's own run. Power comes from the
activity of the top bench's sustained workload (27.6 us in func mode), a run
without cell delays, so glitch power is left out.


Scan
----

The block has 17 scan chains, each within one clock domain. Every flop of a
chain is an ``SDFHx1_ASAP7_75t_R``, which passes its inverted output on, so a
chain with an odd number of flops returns its input inverted. In shift mode
every clock runs at 100 MHz, ``test_mode`` is 1, which holds every regional
gate open, and ``scan_en`` is 1. The crossing state and the synchronizers are
not on the chains.

.. list-table:: Chains, counted on the netlist views (``make views`` on t16 and p10)
   :header-rows: 1
   :widths: 16 22 18 44

   * - chain
     - clock
     - flops
     - content
   * - 0 to 6
     - ``clk_core``
     - 5,589 each
     - the top's 1,280 flops of segment k, then ``u_peer_k``'s chains 0 and 1 (2,155 and 2,154)
   * - 7
     - ``clk_core``
     - 5,584
     - the top's 1,275 flops of segment 7, then ``u_peer_7``'s chains 0 and 1
   * - 8
     - ``ring_clk``
     - 4,811
     - the top's 299 ring flops, then every partition's ring chain (564 each)
   * - 9 to 16
     - ``rx_clk_0`` to ``rx_clk_7``
     - 307 each
     - the rx chain of partitions 0 to 7

The chains hold 51,974 flops. The longest takes 5,589 shift cycles, 55.9 us
at 100 MHz. 633 asynchronous-reset flops of the crossings and synchronizers
are kept off the chains. ``make check-scan`` on t16 and p10 shifted a pattern
through every chain of both levels with no miss.


Configuration ring and message port
-----------------------------------

The configuration ring carries 8-bit bytes with a valid bit on ``ring_clk``,
without back-pressure, through the top and then every partition, and a byte
leaves nine ring cycles after it enters. A frame is four bytes that write, read
or apply one 16-bit register of one node. The message port carries 128-bit
beats on ``clk_core`` with a valid/ready handshake in each direction: peer
messages and read requests in, measurements and read data out. Latten-TTE
interface gives the registers and transfers, and Latten-TTE specification,
section Formats, the frames and beats.


Not signed off
--------------

Release 1.0 is commit 23cd34c. Its release run, p11 and t17, is ``make -k
-j3 signoff`` from a clean checkout, and both levels give SIGNOFF PASS in it.
The partition passes the release bars of sign-off with 27 checks on p11,
and the top with 29 on t17, with setup at +9.7 ps at SS and hold at
+4.0 ps at FF. Flat timing across both levels passes in both modes at SS and
FF. Every figure equals that of p10 and t16, on which the databases were
first built. The items below stand open, each with the run that measured it.
The clock insertion and skew were missed after three attempts, so they stand
in ``tb/pending``, and the block is not signed off in full while they do.

Release 1.0's RTL carries four faults of the top: a complete exchange can be
lost when a newer message or summary of its peer arrives while it waits for
the differencing unit; a ``cross_latency`` applied while the servo region is
idle reaches t4 after the first summary; ``msg_in_ready`` can rise in the
second cycle after a read request; and the scheduler uses reset levels that
assert asynchronously as data. The RTL at commit 22f9f5a mends them and passes
the top's function sign-off, but no layout of it has yet been finished and
signed off, so the views and figures here are those of release 1.0. Integrate
release 1.0 only where these four behaviours are acceptable.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - item
     - figure
     - run
   * - ``clk_core`` insertion across both levels
     - 507.2 to 696.6 ps against 595 ps, 356 sinks over. The latest is ``u_scheduler.msg_disable_register`` behind its two useful-skew buffers, and nine always-on leaves behind one slow branch come at 606 to 616 ps. The port registers pass at 544.2 to 551.6 ps.
     - t17 with p11, ``make check-clock``, as t16 with p10
   * - ``clk_core`` skew across both levels
     - 189.4 ps against 100 ps
     - t17 with p11, ``make check-clock``, as t16 with p10


Estimates
---------

The kit gives the SRAMs an abstract view and a typical timing view only, so
every figure that passes through an SRAM is an estimate. These are the top's
timing at SS and FF, where the SRAMs take the typical view with 10% derates,
the SRAM clock pins in the clock reports, the top's Liberty views and their
comparison with the layout, and the top's power and IR drop, which count each
SRAM at its Liberty power with 2 mW added. The top's sign-off timing rests on
the partition's abstract, and the top's views on the partition's Liberty
views, and flat timing (``make check-flat``) times what they leave out.
