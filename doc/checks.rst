Project checks
==============

Latten-TTE is judged by the ``signoff`` command at both levels. Three targets
lie outside what the command measures, so the project checks them with short
scripts of its own: no control output may be unknown after reset, the
regional gates must cover at least 85% of the ``clk_core`` flops, and SLVT
cells may be at most 28% of the cells. Each script prints its progress, ends
with a verdict line and exits non-zero on a miss. A script that cannot read
its input, build or run also exits non-zero, so a check never passes by
default. Run every command from the repository's root.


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

The check printed ``slvt_share: PASS``. The flow reads only the RVT and LVT
libraries, so SLVT can appear only if that changes. With a copy of the
partition database in which every cell was swapped to its SLVT variant, the
check printed ``SLVT 86.4% of cells, limit 28%: MISS`` and exited with
status 1.
