Project checks
==============

Latten-TTE is judged by the ``signoff`` command at both levels. Several
targets lie outside what the command measures, so the project checks them with
short scripts of its own: no control output may be unknown after reset, the
regional gates must cover at least 85% of the ``clk_core`` flops, SLVT cells
may be at most 28% of the cells, every scan chain must shift, the clock must
meet its insertion, skew and port register targets across both levels, the
levels must meet timing when they are linked flat, and each level must start
at its planned utilization. ``make checks`` runs them all on the final
databases. Each script prints its progress, ends
with a verdict line and exits non-zero on a miss. A script that cannot read
its input, build or run also exits non-zero, so a check never passes by
default. Run every command from the repository's root.

A target that has been missed after three different, well-founded attempts
stays open with a row in ``tb/pending``, as the ``signoff`` command's own
misses do. The row's key is the check's name, with no colon, followed by the
best figure and its cause. ``scripts/pending_row.sh KEY COMMAND`` runs a check
and judges it against that row:

.. list-table::
   :header-rows: 1

   * - check exits with
     - row for KEY
     - result
   * - 0 (pass)
     - none
     - pass
   * - 0 (pass)
     - present
     - fail, since the row must be removed
   * - 1 (miss)
     - present
     - ``pending: KEY OPEN``, exit 0
   * - 1 (miss)
     - none
     - fail
   * - any other status (cannot judge)
     - either
     - fail

So a listed miss lets ``make checks`` and ``make signoff`` go on to the other
checks, while the miss itself is still printed, and a check that cannot run
never counts as open. ``make check-pending-rows``, which ``make ci`` runs,
gives the script a passing and a failing stand-in check with the rows in
``tests/cases/pending`` and requires each case of the table above. Only the
clock report runs under a row today (``clock_report``).


Four-state reset check
----------------------

The check simulates ``tte_top`` and ``tte_peer`` in Icarus Verilog from a
state in which every register and memory bit is X. Every input is driven,
every clock runs at its period (``clk_core`` 0.941 ns, each ``rx_clk``
2.0345 ns at its own phase, ``ring_clk`` 10 ns), and samples arrive on every
receive chain. At 10 ns every reset is asserted together for its minimum
length of 40 ns. From 100 ns after the release, when every reset synchronizer
and out-of-reset flag has long settled, the bench samples the control outputs
in the middle of every core cycle for 2 us. The workload is quiet, which means
that no message, ring frame, time load or window command is sent.

.. list-table:: Outputs that must be 0 or 1
   :header-rows: 1
   :widths: 20 80

   * - level
     - outputs
   * - ``tte_top``
     - ``msg_in_ready``, ``msg_out_valid``, ``corr_out_valid``, ``ring_out_valid``
   * - ``tte_peer``
     - ``rpt_valid``, ``rpt_last``, ``win_busy``, ``cfg_pending``, ``ring_out_valid``, ``rx_beat``

Each output passes when it is neither X nor Z in any sampled cycle. Run the
check with::

   scripts/reset_xcheck.sh              # both levels
   scripts/reset_xcheck.sh tte_peer     # one level

The last line is ``reset_xcheck: N passed, M failed``, counting outputs, and
a level that fails to elaborate, build or finish counts as one more failure.
The work files are in ``build/checks/xcheck``. The run takes about three
minutes, most of it spent by Icarus compiling the top.

Icarus 13 cannot read the RTL directly, because it rejects arrays of packed
structures with member assignments and array parameters, which the datapath
uses. The script therefore elaborates each level's files from its design
description, with the testbench models of ``ICGx1_ASAP7_75t_R`` and the two
SRAMs, through ``read_slang`` in Yosys (the synthesis front end), writes the
result after ``proc`` as Verilog, and simulates that in Icarus with the
benches in ``tests/cases/xcheck``. A multiplexer with an unknown select then
gives X in every bit where its inputs differ, as the gates do, where an RTL
``if`` would take its else branch. The check is therefore somewhat stricter
than an RTL simulation.

.. list-table:: Result on the current RTL
   :header-rows: 1
   :widths: 20 30 50

   * - level
     - before reset
     - after release, 2,125 core cycles
   * - ``tte_top``
     - all four outputs X
     - all four known
   * - ``tte_peer``
     - all X except ``ring_out_valid``, which the idle ring input clears without a reset
     - all six known

The script printed ``reset_xcheck: 10 passed, 0 failed``.

To show that the check fails, you can leave one reset high throughout with
``--never-reset PORT``, which passes ``+never_reset=PORT`` to the benches.
With ``scripts/reset_xcheck.sh --never-reset core_rst_n`` the script printed
``tte_top msg_in_ready is x at 150.560 ns``, the same for ``msg_out_valid``,
``corr_out_valid`` and, in the partition, ``rpt_valid``, ``rpt_last`` and
``win_busy``, and ended with ``reset_xcheck: 4 passed, 6 failed`` and exit
status 1. With ``--never-reset rx_rst_n tte_peer``, ``rx_beat`` stays X. A
missing ``ring_rst_n`` is not seen at these outputs in a quiet workload,
because a core reset also clears both sides of the apply handshakes and the
ring nodes' output registers follow the idle ring input.

The check covers one sequence only, with every reset released together and no
traffic. Resets applied alone or in mid-traffic are tested by the benches, and
data outputs are not checked for X.


Regional gate coverage
----------------------

The check reads the placed top and partition databases with OpenROAD. It
traces the clock pin of every flop back through buffers, inverters and
``ICGx*_ASAP7_75t_R`` gates to a port. A top flop whose clock reaches
``clk_core`` through a gate counts for that gate's region, and one that
reaches it without a gate is always on. Each partition's ``clk_core`` pin is
traced the same way in the top and must pass exactly one gate, and then every
``clk_core`` flop of that partition counts for its gate. The design's
``clk_core`` flops are the top's plus eight times the partition's, and the
specification's target is at least 85% behind a regional gate.

The check also holds every gate to the plan's enable rule. The enable pin
must be driven directly by one flop, with no cell between, and that flop must
drive no other gate. The check cannot judge, and exits with status 2, when a
database cannot be read, one of the eleven planned gates is missing, the top
does not hold eight partitions, or a clock traces to a cell that is neither a
buffer, an inverter nor a gate. Run it with::

   openroad -python -exit scripts/gate_coverage.py [TOP_DATABASE] [PARTITION_DATABASE]

The databases default to ``build/tte_top/3_place.odb`` and
``build/tte_peer/3_place.odb``.

.. list-table:: Result on the placed databases (top 54,316 and partition 38,242 instances)
   :header-rows: 1
   :widths: 28 18 18 36

   * - region
     - top flops
     - partition flops
     - gate
   * - ``peer_0`` to ``peer_7``, each
     - 0
     - 4,361
     - ``u_gate_peer_k.u_cell``
   * - ``corr``
     - 688
     - 0
     - ``u_gate_corr.u_cell``
   * - ``servo``
     - 6,387
     - 0
     - ``u_gate_servo.u_cell``
   * - ``msg``
     - 1,584
     - 0
     - ``u_gate_msg.u_cell``
   * - always on
     - 1,645
     - 0
     -
   * - total
     - 10,304
     - 34,888
     - 43,547 of 45,192 behind a gate (96.4%)

The partition also holds 581 ``ring_clk`` and 330 ``rx_clk`` flops, and the
top 311 ``ring_clk`` flops, which are not counted. Coverage passes at 96.4%.

The enable rule fails at every gate, so the check printed
``gate_coverage: FAIL, 11 misses`` and exited with status 1. Each enable
register is mapped to ``SDFHx1_ASAP7_75t_R``, which has only a QN output, and
synthesis adds an ``INVx1_ASAP7_75t_R`` between QN and the gate's ENA pin, as
in ``gate corr: enable driven through _43754_ (INVx1_ASAP7_75t_R) from
corr_gate_enable (SDFHx1_ASAP7_75t_R QN)``. The inverter adds its delay to
the enable path that the specification's Gate enable budget leaves to wire
alone.

To show both verdicts, two copies of the top database were changed by hand.
With each inverter bypassed the check printed ``gate_coverage: PASS``. With
``u_peer_0`` and ``u_peer_1`` moved onto the ungated ``clk_core`` net as well,
it printed ``clk_core flops 45192, behind a regional gate 34825 (77.1%),
target at least 85%: MISS`` and ``gate_coverage: FAIL, 5 misses``. With the
partition database given as the top it printed ``gate_coverage: FAIL, cannot
judge`` and exited with status 2.

``make check-gates`` runs the check on the final databases. On those of runs
p07 and t05 it counted 45,048 ``clk_core`` flops, 43,403 of them (96.3%)
behind a regional gate, and found the msg gate's enable driven through a
buffer that slew repair had added at global routing, where the enable
register also drives its scan successor. The stage 5_3_eco puts each gate's
enable back on its register's own net.

The check counts flops only. SRAM clock pins and the gates' own clock pins
are not counted, and it does not check the enable timing, which the
``signoff`` timing checks cover.


SLVT share
----------

The check reads each level's placed database with OpenROAD and counts
standard cells by threshold flavor from the ASAP7 name suffix
(``_ASAP7_75t_R`` RVT, ``_ASAP7_75t_L`` LVT, ``_ASAP7_75t_SL`` SLVT). Fill,
tap and decap cells and macros are left out. The design's count is the top's
plus eight times the partition's, and the specification allows at most 28%
SLVT. A cell with no known flavor, a database that cannot be read, or a top
without eight partitions makes the check exit with status 2. Run it with::

   openroad -python -exit scripts/slvt_share.py [TOP_DATABASE] [PARTITION_DATABASE]

with the same defaults as the gate coverage check.

.. list-table:: Result on the placed databases
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - cells
     - RVT
     - LVT
     - SLVT
   * - ``tte_top``
     - 46,930
     - 46,847
     - 83
     - 0
   * - ``tte_peer``, each
     - 37,258
     - 37,258
     - 0
     - 0
   * - design, top and 8 partitions
     - 344,994
     - 344,911
     - 83
     - 0 (0.0%)

On the final databases of runs p07 and t05 the design held 353,783 cells,
290 of them LVT and none SLVT.

The check printed ``slvt_share: PASS``. The flow reads only the RVT and LVT
libraries, so SLVT can appear only if that changes. With a copy of the
partition database in which every cell was swapped to its SLVT variant, the
check printed ``SLVT 86.4% of cells, limit 28%: MISS`` and exited with
status 1.


Scan flush
----------

``scripts/scan_flush.py`` reads a level's final netlist, and at the top the
partition's as well, and traces every chain from ``scan_in[i]`` to
``scan_out[i]`` through buffers, inverters and the partitions' chains. Each
scan flop must sit on exactly one chain. The script writes cell models from
the slow Liberty at run time, adds the clock gate and SRAM models, and shifts
a pattern through each chain in Icarus Verilog with ``scan_en`` and
``test_mode`` high, one clock at a time at 100 MHz. The pattern begins with
0011 and 0101 and goes on in runs of 1 to 64 equal bits, so that a chain that
is short or long by any number of flops misses. Every bit at each
``scan_out`` is compared with the pattern, inverted once for each inverting
flop on the chain. Run it with::

   python3 scripts/scan_flush.py tte_peer build/tte_peer/6_final.v
   python3 scripts/scan_flush.py tte_top build/tte_top/6_final.v build/tte_peer/6_final.v

On the final netlists of runs p07 and t05 it printed ``scan_flush: PASS,
tte_peer, 4 chains, 5188 bits compared, 0 misses`` and ``scan_flush: PASS,
tte_top, 17 chains, 52018 bits compared, 0 misses`` (13.4 minutes). With the
scan enable of one partition flop tied low it failed with 1,104 misses on
chain 1, and with one flop's scan input tied low it failed in the trace
(``tests/cases/scan/break_chain.py``). The simulation has no delays, so
shift timing rests on the ``signoff`` shift mode. A swap of two links that
leaves a valid chain still shifts and is not seen.


Clock insertion and skew
------------------------

``scripts/clock_report.tcl`` runs in ``sta`` with the slow Liberty only. It
links the top's and the partition's final netlists, reads both SPEF files
(the partition's under ``-path`` for each copy) and the functional SDC, and
propagates the clocks. For every ``clk_core`` sink, which is every register
clock pin and every SRAM clock pin, it takes the late arrival of the rising
edge and finds the regional gate on its clock path. The report gives the
earliest, mean and latest arrival and the spread of each region: each
partition, the corr, servo and msg regions, the always-on registers, the SRAM
clock pins and the timing interface's port registers. The port registers are
those that launch the paths to ``corr_out_*`` and end the paths from
``tod_in_*``, at least 52 and 65 of them. The report is a hand-off view.

.. list-table:: Targets of the clock report
   :header-rows: 1
   :widths: 30 25 45

   * - target
     - limit
     - judged on
   * - insertion delay
     - at most 595 ps
     - the latest sink of both levels, with every sink over the limit named
   * - skew
     - at most 100 ps
     - the spread from the earliest to the latest sink of both levels
   * - earliest port register
     - at least 520 ps
     - the earliest port register, named
   * - latest port register
     - at most 570 ps
     - the latest port register, named

The port registers are judged by their earliest and latest arrival, because a
mean inside 545 +/- 25 ps can hide a register outside it. The report still
prints their mean, which is the reference that the port budgets count from,
without judging it. A setting can tighten a limit (``MAX_LATENCY_PS``,
``MAX_SKEW_PS`` and ``PORT_WINDOW_PS``, the half width of the port register
window), never loosen it. ``SDC`` takes a list of files, which are read in
order. With ``CLOCKS=ideal`` the report is written but not judged, and the
script exits with status 2. Run the check on the final databases with::

   make check-clock

The report is written to ``build/clockcheck/clock_report.txt``. Each run takes
about 3.5 minutes with two threads.

``make check-clock`` judges the report against the ``clock_report`` row of
``tb/pending``. The insertion and skew limits were missed after the branch
balance of run t10, the trunk quarters and split leaves of t11 and the tree
rebuilt to its latency targets in t13, so the row stands with run t16's
figures, and the check prints ``pending: clock_report OPEN`` instead of
stopping ``make checks``.

.. list-table:: Result on the routed top of run t06, in ps
   :header-rows: 1

   * - region
     - sinks
     - earliest
     - mean
     - latest
     - spread
   * - each partition
     - 4,343
     - 495.8 to 511.6
     - 510.4 to 526.2
     - 532.6 to 548.4
     - 36.8
   * - corr
     - 688
     - 453.9
     - 494.5
     - 581.2
     - 127.3
   * - msg
     - 1,584
     - 464.5
     - 483.1
     - 516.8
     - 52.3
   * - servo
     - 6,387
     - 487.7
     - 505.2
     - 540.1
     - 52.4
   * - always on
     - 1,645
     - 523.2
     - 541.8
     - 577.7
     - 54.6
   * - SRAM clock pins
     - 10
     - 507.3
     - 541.0
     - 606.3
     - 99.0
   * - port registers
     - 117
     - 529.2
     - 541.2
     - 558.6
     - 29.4
   * - all sinks
     - 45,058
     - 453.9
     - 515.3
     - 606.3
     - 152.4

The port registers pass, from ``u_tod.load_time[51]`` at 529.2 ps to
``corr_out_peer_reg[2]`` at 558.6 ps. The check fails on two targets and
ends with ``Verdict: FAIL, 2 misses``. The clock pins of ``u_corr_buffer_1``
and ``u_corr_buffer_0`` arrive at 606.3 and 598.9 ps, above 595 ps, and the
skew across all sinks is 152.4 ps, from the corr region's earliest register,
``u_collector_4.beat[13]``, to the first of those SRAM pins.

Before the check itself, ``make check-clock`` runs two inputs that the check
must fail, so that they are judged while the design still misses. Each must
fail on its own line of the report, not only by its exit status. With
``MAX_SKEW_PS=0`` the skew line must miss. The second input,
``tests/cases/clock/late_port_register.tcl``, is read after the functional
SDC. It finds the register behind ``corr_out_valid`` and annotates a 60 ps
wire from its clock buffer to its clock pin, which is more than the window is
wide, so the register leaves the window wherever it stood. On run t06 it moved
``corr_port_valid`` from 539.4 to 600.8 ps, while the mean of the port
registers moved from 541.2 to 541.7 ps, and the report printed
``latest port register at most 570 ps  600.8 ps, corr_port_valid/CLK  MISS``.
Note that t06 already misses the skew limit, so there the first input shows
only that the skew line is judged.


Flat timing
-----------

``scripts/flat_timing.tcl`` links both levels' final netlists and SPEF files
in ``sta`` and reports setup and hold for the functional and the shift mode
at the slow and the fast corner, each in a session of its own with one
corner's Liberty loaded. The top's SDC cannot bound the crossing from each
partition's ``clk_core`` into its rx reset synchronizer, which it sees only
through the abstract, so the script adds the partition's own one-period bound
for each copy.

The top's SPEF is read first and each copy's SPEF after it with ``-path``, so
that every boundary net gets the wires of both levels. The script reads them
all again in the same order after the SDC, which sets the port loads. Port
budgets count from the mean clock arrival at the top's own registers, as in
the top's sign-off, so the registers inside the partitions and the SRAM clock
pins are left out of the mean. Each session names the register that it counts
from.

A session fails without a result when a file is missing, when the reader
gives any warning on a SPEF file, or when ``report_parasitic_annotation``
finds a driven net without parasitics, wholly or in part. Drivers with no load
(the clock tree's dummy loads) are not counted. Set ``THREADS`` and
``SESSIONS_AT_ONCE`` to share the machine, and ``MODES`` and ``CORNERS`` to
run some of the four sessions. The table of the last run is in
``build/clockcheck/flat/flat_timing.txt``.

.. list-table:: Fault cases of flat timing
   :header-rows: 1
   :widths: 30 70

   * - input
     - expected result
   * - no partition SPEF
     - fails without a result
   * - ``tests/cases/flat/break_spef.py drop``, the partition SPEF without the
       net ``rpt_data[63]``
     - fails, the net's driver in each of the eight copies with part of its
       net
   * - ``tests/cases/flat/break_spef.py node``, three wire nodes of
       ``rpt_data[63]`` named after a pin of its driver
     - fails on warning 1652 (three for each copy) and the net's driver in
       each copy with part of its net


Utilization
-----------

``scripts/utilization.py`` measures each level's starting utilization on the
databases of the floorplan, before placement: the partition's cells over its
core, and the top's own cells over the area of its rows. The top's rows stand
only where its cells can go, beside the partitions and SRAMs, and none of them
overlaps a macro. Taps and ties count, fill and decap do not, and a plain flop
counts at the size of the scan flop that replaces it. A database that is
already placed is refused, because its figure is not the starting one. Two
later databases can be given as well, and their figures are printed for
comparison only.

.. list-table:: Targets of the utilization check
   :header-rows: 1

   * - level
     - target
     - tolerance
   * - ``tte_top``
     - 52%
     - +/- 1 point
   * - ``tte_peer``
     - 58%
     - +/- 1 point

The tolerance allows for rounding the core to whole rows and sites and for
the taps that are placed after the core is sized. ``--tolerance`` can narrow
it, never widen it. Run the check with::

   make check-utilization

On the floorplans of runs p07 and t06 the partition started at 58.3% and
passed, and the top started at 25.9% and missed, because the strips set the die's height
and the SRAM columns and channels its width. The final databases of runs p07
and t06 read 61.5% and 28.3%.

The top floorplan of 315.36 x 349.38 um reads 56.8% (7,710.7 um2 of cells
over 2,556 rows of 13,567.3 um2) and misses on the high side. The
specification's figure of 52.1% counts neither the 162.3 um2 of taps nor the
rx buffers, and 870 um2 more of rows.

Before the check itself, ``make check-utilization`` runs it with
``--tolerance 0``, which must fail on a level's line. It printed ``tte_peer starts at 58.3%, target
58% +/- 0: MISS``. The case shows the judgement only while a level's figure
is not exactly on its target.


Floorplan check
---------------

``scripts/check_floorplan.py`` reads a placed database with OpenROAD and
holds it to the floorplan and scan targets of its level. It finds every
object by query: the partitions by their master ``tte_peer``, the correlation
buffers by theirs, the rx ports by name, and the rx buffer column as the top
rows that end west of the strips. It prints one line for each item and ends
with the count of items passed and failed. It exits with status 1 on a miss
and 2 when it cannot read its database or settings. Run it with::

   openroad -python -exit scripts/check_floorplan.py tte_peer build/tte_peer/3_2_scan_stitch.odb
   openroad -python -exit scripts/check_floorplan.py tte_top build/tte_top/3_place.odb

At both levels it checks that the flow's utilization and routing layer
settings match the targets (58% and M6 for the partition, 52% and M7 for the
top), that every instance is placed and taps are present, that every signal
pin is on its edge and at or below the top routing layer, and that every flop
outside the synchronizers is a scan flop on exactly one chain from
``scan_in`` to ``scan_out`` with its scan enable connected. The top adds the
items below.

.. list-table:: Floorplan items of the top
   :header-rows: 1
   :widths: 30 70

   * - item
     - passes when
   * - aspect ratio
     - the die is at most 1.3:1
   * - macro count
     - eight correlation buffers and eight partitions
   * - correlation buffer orientation
     - a single column is MY, or of two columns the west one is MY and the east one R0, so that the pin edges face the collector channel
   * - partitions on the west edge
     - every strip starts at one x, at the core's west edge or at most 2.16 um east of the rx buffer column
   * - channel widths
     - each of the seven channels between vertically adjacent strips is more than 0 and at most 12 um wide
   * - channels between strips
     - no row and no standard cell overlaps a channel
   * - rx ports
     - each partition has 35 rx ports (``rx_data_k[31:0]``, ``rx_valid_k``, ``rx_rst_n_k``, ``rx_clk_k``)
   * - rx ports beside their strips
     - every rx port is on the west edge within the height of its partition
   * - west buffer column
     - top rows stand west of the strips, each rx port's net drives exactly one top cell, a buffer placed in the column, whose output drives the partition pin of the same name and no other partition pin, and the column holds no other cell but taps

On the placed top of run t06 the check printed ``19 passed, 1 failed``. The
seven channels are 2.7 um wide, and every rx port stands beside its strip.
The top has no rows west of the strips, so it missed the buffer column, with
``west buffer column: MISS: no top rows west of the strips; rx_clk_0 drives
u_peer_0/rx_clk`` and 280 misses in all. On the placed top of the
315.36 x 349.38 um floorplan the check printed ``20 passed, 0 failed``. Its
280 rx buffers stand in 1,278 rows 1.404 um wide west of the strips, and the
seven channels are 0.54 um wide.

CI runs the check on the partition in ``make ci-flow``, together with a copy
made by ``tests/cases/floorplan/move_rx_pin.py``, which moves ``rx_valid`` to
the east edge. The copy must fail on the pin sides. ``make ci-top-floorplan``
runs the check on the placed top, together with a copy made by
``tests/cases/floorplan/bypass_rx_buffer.py``, which connects the partition
pin of ``rx_valid_0`` straight to the port's net. The copy must fail on the
buffer column. On that placed top it failed with ``west buffer column:
MISS: rx_valid_0 drives u_peer_0/rx_valid, rx_valid_0_buffer/A``. ``make ci``
does not include ``ci-top-floorplan``, because CI builds the top only through
synthesis.

The check does not measure the width of the top's cell areas, and it does
not check where the timestamp buffers sit.

Stamps walked at once
---------------------

``make check-stamps``, which ``make ci`` runs, builds a chain of four stages
on the flow's stamps (``flow/stamp.mk``, ``tests/cases/stamp/chain.mk``),
each a copy of 64 MB so that its stamp takes as long to hash as a database's.
Four makes then walk the chain at the same time, five times over, as the
checks' own makes walk the flow's stamps beside ``make signoff``. Nothing has
changed, so the check fails when any stage runs again or any make stops with
an error, and cannot pass when the first build does not run all four stages.
The same walk with stamps written through one shared file
(``tests/cases/stamp/shared_file_stamp.mk``), as the flow wrote them until
run t17, must fail. It failed on each of the first two runs of the check: in
each of the five trials, one or two of the four makes stopped when another
moved the file away beneath them. Run it with::

   make check-stamps

Partition reset gating
----------------------

The top's constraints leave the raw ``core_rst_n`` through each partition's
``rpt_valid`` and ``win_busy`` gating untimed, since the gating only forces
both low while the reset is low and no edge follows its release. The
partition bench checks both low while ``core_rst_n`` is low and in the two
cycles after it rises. ``make check-reset-gating`` (in ``make ci`` and
``make checks``) builds the partition bench in Verilator with a copy of
``tte_peer.sv`` whose ``rpt_valid`` pulses in the first cycle after the
release (``tests/cases/peer/reset_release_pulse.py``), runs ``+test=resets`` and
passes only when the bench fails on that check. It printed ``the partition
bench failed an rpt_valid pulse after the core reset's release, as it must``;
the bench itself passes its 11 items with the check in (sign-off ``--only
bench`` on the partition).

Reserved bits of the output beats
---------------------------------

The specification (Formats, Message beats) sends every reserved bit of a
beat as 0. The top bench checks each output beat that ``msg_out`` hands over:
bits [83:64] of a measurement (bit 84 is read as the aborted flag, which
fails on its own), bit 120 and bits [111:64] of a correlation data beat, and
bits [120:118] and [111:0] of the first beat of a timestamp read-out.
``make check-bench-reserved`` (in ``make ci``) builds the top bench in
Verilator with a copy of ``tte_msg_port.sv`` that sends bit 120 of the
correlation data beat as 1 (``tests/cases/top/msg_port_corr_reserved.py``),
runs ``+test=readout`` and passes only when the bench fails on the reserved
bit check. It printed ``the bench failed a correlation data beat with
reserved bit 120 set, as it must`` and took about a minute; the bench itself
passes its 23 items with the checks in (sign-off ``--only bench`` on the
top).
