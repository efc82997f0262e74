Integration notes
=================

Latten-TTE reaches the chip as one hard block, ``tte_top``, built in ASAP7
for a core clock of 941 ps. It holds eight copies of the partition
``tte_peer`` and ten SRAMs, and you place it, clock it and time it as one
macro. This chapter gives what you need for that: the views, the outline and
pins, the clocks, the budget at every port, the resets, power and scan. The
ports and registers are specified in Latten-TTE interface, and the design in
Latten-TTE specification. Figures come from the routed top of run t06 and the
routed partition of run p07, and each names the command that made it.


Views
-----

``make views`` writes the views of both levels into ``build/views/``, one
folder for each level, from the final databases in ``build/tte_peer`` and
``build/tte_top``. It never builds a level: it fails if a final database is
missing, and it runs again only where the content of a database has changed.
It then checks every view and writes ``build/views/views_report.txt``.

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
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - A timing model for each corner, described below.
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

Two things are not in the models. Each output has one arc from its clock,
taken from the latest path, so hold at an output reads later in the model
than in the layout. Time hold at the outputs with the netlist, extraction and
constraints, or add the margin in the table below. The resets are bounded by
one core period from the pin to every register (see Resets), an exception
that a Liberty view cannot carry, so the views have no arcs from a reset to
the registers.

``make views`` times every port twice at every corner: once on the routed
netlist with its extraction, and once on the Liberty view in a netlist of the
same ports, both with the same stand-alone SDC and with the inputs driven as
the view was written. Setup at every port and hold at every input, each edge
on its own, must agree within 3 ps, or the command fails.

.. list-table:: Liberty view against the layout in func mode, view slack minus layout slack in ps (``make views`` on t06 and p07)
   :header-rows: 1
   :widths: 14 12 18 18 18 20

   * - level
     - corner
     - setup, inputs
     - setup, outputs
     - hold, inputs
     - hold, outputs (not judged)
   * - ``tte_top`` (estimate)
     - slow
     - 0.0
     - +0.2 to +1.8
     - 0.0
     - +0.2 to +137.4
   * - ``tte_top`` (estimate)
     - typical
     - 0.0
     - +0.2 to +1.7
     - 0.0
     - 0.0 to +89.2
   * - ``tte_top`` (estimate)
     - fast
     - 0.0
     - +0.2 to +1.5
     - 0.0
     - 0.0 to +60.8
   * - ``tte_peer``
     - slow
     - 0.0
     - +0.2 to +0.3
     - 0.0
     - +15.3 to +31.5
   * - ``tte_peer``
     - typical
     - 0.0
     - +0.2 to +0.3
     - 0.0
     - +10.0 to +22.6
   * - ``tte_peer``
     - fast
     - 0.0
     - +0.2 to +0.3
     - 0.0
     - +7.1 to +16.8

The largest hold difference at an output is 137.4 ps at SS, at
``msg_in_ready``. At the partition's outputs it is 31.5 ps, at ``rpt_last``.

Constraints
~~~~~~~~~~~

The SDC views are written from the final netlist after the flow's own
constraints are read, with every name and variable expanded, so that none
sources a file. The flow's constraints time each port from the register
nearest the mean clock arrival at the port registers. In the views that
reference is resolved to numbers: each port delay counts from the clock edge
at the clock pin, with the reference register's arrival at that corner added
for an input and subtracted for an output, so the numbers differ by corner.
The resets' bound to an output ignores clock arrivals, so it is written again
for each output that a reset reaches, less that output's reference arrival.
Every port's slack under the view, each edge on its own, is checked against
its slack under the flow's constraints, within 0.1 ps. The reason for each exception is written beside
it in the flow's constraints, ``flow/sdc/tte_top.func.sdc`` and
``flow/sdc/tte_top.shift.sdc``.


Placing the block
-----------------

.. list-table:: Outline, run t06
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - 358.992 x 364.500 um, origin at the south-west corner, orientation R0
   * - pins
     - on the outline, 0.5 um deep and 0.024 um wide, on M4 on the east and west edges and on M5 on the north edge
   * - obstructions
     - M1 to M9 over the outline from 2.137 um above the south edge. Treat the whole outline as blocked.
   * - supply pins
     - ``VDD`` and ``VSS`` on M9, 17 vertical straps each, 1.6 um wide every 21.6 um, each ``VSS`` strap 3.2 um west of a ``VDD`` strap

.. list-table:: Pins by edge, run t06
   :header-rows: 1
   :widths: 12 10 50 28

   * - edge
     - layer
     - ports
     - span
   * - east
     - M4
     - ``clk_core``, ``core_rst_n``, ``tod_in_time``, ``tod_in_strobe``, ``corr_out_word``, ``corr_out_peer``, ``corr_out_valid``
     - y 149.6 to 223.0 um
   * - west
     - M4
     - ``rx_clk_k``, ``rx_rst_n_k``, ``rx_data_k``, ``rx_valid_k``, chain 0 at the north
     - one group of 35 pins beside each partition, from y 3.7 to 342.1 um
   * - north
     - M5
     - ``ring_*``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``, ``msg_in_*``, ``msg_out_*``, from west to east
     - x 243.3 to 337.2 um

The block routes its signals on M1 to M7 and carries its power on M8 and M9,
so it leaves no layer over its outline for your routing. Bring every signal to
its pin from outside the outline on the pin's layer. Your bumps feed the M9
straps directly (see Power).


Clocks
------

``clk_core`` enters at the middle of the east edge. The block's trunk starts at
the pin, with no source latency counted, and the timing interface's port
registers are clocked at a mean of 545 +/- 25 ps after the pin at SS with
OCV. Inside, the trunk reaches the eight partitions and the top's regions
through eleven regional gates, and every gate is open in shift mode. The
specification's section Clocks, gates and trunk gives the plan.

For your clock tree, treat the ``clk_core`` pin as one sink with the block's
insertion below it. The radio timing unit sits beside the PLL across the die,
and its registers talk to the block's port registers over an unregistered,
repeated route. Clock the timing unit's registers at the same time as the
block's port registers, which is the pin's arrival plus the mean below. The
612 ps of external delay each way then holds the timing unit's clock to
output or setup, the route across the die, and any skew between the two
clocks.

.. list-table:: Mean clock arrival at the port registers after the clock pin, ps, with OCV (``make views`` on t06)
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
     - 541.2
     - 472.6
     - 296.8
     - 260.2
   * - message port (``msg_*``), 262 registers
     - ``clk_core``
     - 486.4
     - 422.2
     - 277.9
     - 241.6
   * - ring (``ring_*``), 59 registers
     - ``ring_clk``
     - 376.7
     - 329.7
     - 206.5
     - 180.7
   * - sample capture of each chain, 33 registers
     - ``rx_clk_k``
     - 118.3
     - 98.0
     - 65.5
     - 54.7

The figures count from the clock edge at the pin, with the SDC's driving cell
(``BUFx4_ASAP7_75t_R``) on it, as every SDC view assumes. A stronger driver
brings every arrival a little earlier.

Each ``rx_clk_k`` is forwarded by the front end with its samples and enters
on the west edge beside its partition. It reaches only that partition's
capture registers and sample FIFO. Its 916 ps input delay counts from
``rx_clk_k`` at the pin, not from a mean, so route the clock and its 33 data
pins from the front end with equal delay. ``ring_clk`` enters on the north
edge and threads the top and every partition, and its budgets count from the
mean arrival at the ring's port registers.

The clock reports give, for every clock at SS and FF, the earliest, mean and
latest arrival in each region: each partition, the ``corr``, ``msg`` and
``servo`` regions, the always-on registers, the SRAM clock pins and each
group of port registers. Use the late figures at SS for setup and the early
figures at FF for hold where your registers meet the block's. The spread
inside the block is timed inside it, so your tree needs only the block's pin
and the mean at its port registers. Across all ``clk_core`` sinks the spread
is 152.4 ps at SS, against a target of 100 ps (see Not signed off).


Port budgets
------------

Every budget except the samples counts from the mean clock arrival at the
port registers, at every corner. The minimum external delay is 0 at every
port, and the SDC views carry the numbers at each corner.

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
     - mean at the timing interface registers, 545 ps at SS
   * - ``corr_out_word``, ``corr_out_peer``, ``corr_out_valid``
     - east
     - ``clk_core``
     - 612 ps out
     - mean at the timing interface registers, 545 ps at SS
   * - ``msg_in_valid``, ``msg_in_data``, ``msg_out_ready``
     - north
     - ``clk_core``
     - 376 ps in
     - mean at the message port registers
   * - ``msg_in_ready``, ``msg_out_valid``, ``msg_out_data``
     - north
     - ``clk_core``
     - 376 ps out
     - mean at the message port registers
   * - ``ring_in_*``
     - north
     - ``ring_clk``
     - 5 ns in
     - mean at the ring registers
   * - ``ring_out_*``
     - north
     - ``ring_clk``
     - 5 ns out
     - mean at the ring registers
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
   * - ``scan_in``, ``scan_out`` (shift mode)
     - north
     - the chain's clock at 100 MHz
     - 3 ns in and out
     - mean at the chain's registers
   * - ``scan_en``, ``test_mode``
     - north
     - none
     - static
     - held at 0 in func mode and at 1 in shift mode

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. In shift
mode every clock runs at 100 MHz and the clocked ports keep these budgets,
except the samples, which are bounded by one core period as asynchronous
inputs, since no sample is taken while the chains shift. The specification's
section Budgets derives what each budget leaves inside the block.


Resets
------

Each clock domain has its own active-low reset, which asserts asynchronously
and is released through a synchronizer in its own domain. With the clocks
running, hold each reset low for at least 40 ns, four cycles of ``ring_clk``.
The specification sets no order between the resets: each can be asserted and
released alone or with the others. At power-up, assert all of them together
with every clock running. After a core reset, send an apply to every ring
node before you enable windows, because the core's copies of the ring
registers are cleared while the ring keeps its values.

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
     - ``msg_in_ready`` rises no earlier than the fourth core cycle. Load the time of day again, since a strobe before then is ignored.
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

The block takes its supply from bumps that land on its M9 straps, and the
specification's section Power, Feed model, gives the bump array that the IR
figures assume. Static IR drop may reach 2.5% of each rail across the whole
block, from the bump to the cell: 1.0% inside a partition and 1.5% at the top.
The drop in your package and bumps comes on top of that. Figures marked
pending are entered once the final grid and bump array are analysed.

.. list-table:: Power and IR drop, at the typical corner
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - run
   * - bump array, pitch and bumps on each rail
     - pending
     - pending
   * - the block's share of the 2.5%, top and partition
     - 1.5% and 1.0%
     - the specification's section Power
   * - static IR drop at the top, VDD and VSS
     - pending
     - pending
   * - static IR drop inside a partition, VDD and VSS
     - pending
     - pending
   * - power in func mode, sustained workload
     - pending
     - pending
   * - power in func mode, every regional gate closed
     - pending
     - pending
   * - power in shift mode at 100 MHz
     - pending
     - pending


Scan
----

The block has 17 scan chains, each within one clock domain. Every flop of a
chain is an ``SDFHx1_ASAP7_75t_R``, which passes its inverted output on, so a
chain with an odd number of flops returns its input inverted. In shift mode
every clock runs at 100 MHz, ``test_mode`` is 1, which holds every regional
gate open, and ``scan_en`` is 1. The crossing state and the synchronizers are
not on the chains.

.. list-table:: Chains, run t06 (``scripts/scan_flush.py``)
   :header-rows: 1
   :widths: 16 22 18 44

   * - chain
     - clock
     - flops
     - content
   * - 0 to 6
     - ``clk_core``
     - 5,589 each
     - the top's segment k, then ``u_peer_k``'s chains 0 and 1
   * - 7
     - ``clk_core``
     - 5,584
     - the top's segment 7, then ``u_peer_7``'s chains 0 and 1
   * - 8
     - ``ring_clk``
     - 4,811
     - the top's ring flops, then every partition's ring chain
   * - 9 to 16
     - ``rx_clk_0`` to ``rx_clk_7``
     - 307 each
     - the rx chain of partitions 0 to 7

The longest chain takes 5,589 shift cycles, 55.9 us at 100 MHz. 633
asynchronous-reset flops of the crossings and synchronizers are kept off the
chains.


Configuration ring and message port
-----------------------------------

The configuration ring carries 8-bit bytes with a valid bit on ``ring_clk``,
without back-pressure, through the top and then every partition, and a byte
leaves ten ring cycles after it enters. A frame is four bytes that write, read
or apply one 16-bit register of one node. The message port carries 128-bit
beats on ``clk_core`` with a valid/ready handshake in each direction: peer
messages and read requests in, measurements and read data out. Latten-TTE
interface gives the registers and transfers, and Latten-TTE specification,
section Formats, the frames and beats.


Not signed off
--------------

The partition passes sign-off. The top does not, and these items stand open
on run t06.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - item
     - figure
     - run
   * - hold at the top
     - -10.9 ps at SS, -8.6 ps at FF, 109 endpoints at FF
     - t06, sign-off
   * - slew at the top
     - 3 pins over 320 ps at SS, 36 at TT, one pin over its capacitance limit at TT
     - t06, sign-off
   * - static IR drop at the top
     - VDD 11.2% and VSS 10.0% against 1.5%
     - t06, sign-off
   * - ``ring_clk`` slew at TT
     - 121 register pins up to 145.5 ps against 60 ps
     - t06, sign-off
   * - port registers' skew
     - 50.5 ps against 47.1 ps
     - t06, sign-off
   * - ``clk_core`` insertion
     - two SRAM clock pins at 598.9 and 606.3 ps against 595 ps
     - t06, ``scripts/clock_report.tcl``
   * - ``clk_core`` skew across both levels
     - 152.4 ps against 100 ps
     - t06, ``scripts/clock_report.tcl``
   * - flat timing across both levels, func mode
     - setup -38.1 ps at SS, hold -24.0 ps at FF
     - t06, ``scripts/flat_timing.tcl``
   * - starting utilization of the top
     - 25.9% against 52%
     - t06
   * - hold at the outputs in the Liberty views
     - up to 137.4 ps later than in the layout at SS (``msg_in_ready``), 31.5 ps at the partition (``rpt_last``)
     - t06 and p07, ``make views``


Estimates
---------

The kit gives the SRAMs an abstract view and a typical timing view only, so
every figure that passes through an SRAM is an estimate. These are the top's
timing at SS and FF, where the SRAMs take the typical view with 10% derates,
the SRAM clock pins in the clock reports, the top's Liberty views and their
comparison with the layout, and the 2 mW of each SRAM in the IR analysis. The
top's timing and its views also rest on the partition's Liberty view, and the
flat timing above gives what that leaves out.
