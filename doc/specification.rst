Latten-TTE specification
========================

Latten-TTE measures the clock offset and carrier phase between this radio unit
and up to eight peer radio units. Each peer sends a known reference symbol in
its own slot, this unit receives it on the peer's receive chain, and each side
timestamps the other's arrival. Differencing the four timestamps of one
exchange cancels the path delay and leaves the clock offset and the carrier
phase.

The design has two levels. The partition ``tte_peer`` takes one receive
chain's samples, crosses them into the core clock, interpolates, correlates
them against the reference and reports the correlation peak. It is hardened
once and placed eight times in the top, ``tte_top``, as ``u_peer_0`` to
``u_peer_7``. The top stores the correlation and timestamp records, matches
reports with peer messages, differences the timestamps, runs a time-shared PI
servo for time and phase, and sends a correction word to the radio timing unit
on the east edge. It is built in ASAP7 for a core clock of 941 ps
(1.0625 GHz).

This specification is the plan of the design, with its floorplan and
clocking. The ports and registers are given in
Latten-TTE interface. The arithmetic of the interpolator, correlator and peak
search is in Partition datapath, and that of the time of day, t4, the
differencing unit and the servo is in Top datapath. The review findings and
their fixes are in Design review.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 20 25 55

   * - name
     - value
     - meaning
   * - ``LAGS``
     - 8
     - lags per window, the default of ``tte_peer``, never overridden (8 to 24 are accepted)
   * - ``REF_LEN``
     - 64
     - reference samples, each 4-bit I and 4-bit Q
   * - window
     - 63 + LAGS = 71 samples
     - samples that one window correlates
   * - T_core
     - 941 ps (16/17 ns)
     - period of ``clk_core``
   * - T_sample
     - 2.0345 ns (491.52 MHz)
     - period of each ``rx_clk_k``
   * - T_ring
     - 10 ns
     - period of ``ring_clk``

The planned size is about 24,000 placed instances per partition and 16,000 at
the top. A level's count is every standard cell placed after timing repair,
taps and buffers included, fill and decap excluded. The lag count is the
parameter that moves the partition's size most, and it is set to the value in
the accepted range of 8 to 24 that comes nearest to the planned size. At
synthesis the partition took 46,564 cells with 16 lags, each lag lane costing
about 1,870 cells, so 8 lags is the nearest. Both levels remain above the
estimate, and the run records give the measured counts and their causes.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - clock
     - period
     - what it reaches
   * - ``clk_core``
     - 941 ps
     - the top and, through one regional gate each, all partitions, entering on the east edge
   * - ``rx_clk_k``
     - 2.0345 ns
     - only partition k's rx capture and the write side of its sample FIFO, asynchronous to every other clock
   * - ``ring_clk``
     - 10 ns
     - the ring nodes of the top and of all eight partitions, asynchronous

The design has two modes. In ``func`` every clock runs at its period above.
In ``shift`` every clock runs at 100 MHz, ``test_mode`` is 1 so that every
clock gate is open through its SE pin, and ``scan_en`` is 1. Setup uncertainty
is 3% of each period and hold uncertainty is 8 ps.

Every crossing between clocks goes through the synchronizer wrappers
``tte_sync`` (two flops) and ``tte_reset_sync`` (three flops, asynchronous
assert). The crossings are these:

* samples from ``rx_clk`` to ``clk_core`` through the sample FIFO, with Gray
  pointers in both directions
* the window arm level from ``clk_core`` to ``rx_clk``
* the rx heartbeat ``rx_beat`` and the rx reset level into ``clk_core``, in the
  partition and in the scheduler, and the ring reset level into the scheduler.
  The scheduler takes each reset level from its ``tte_reset_sync``, which
  asserts at once, through two more flops before any register uses it as data
* the configuration apply handshake between ``ring_clk`` and ``clk_core``, in
  the top and in each partition, and ``cfg_pending`` into the scheduler
* each reset into the other domains of the crossings that it clears

Every crossing path is constrained to one core period of delay.

``clk_core`` can also run slower than 941 ps, for example from the PLL's
reference before the PLL locks. The control rules counted in core cycles then
hold as written: window commands and aborts, resets, the apply handshakes and
the gate enables. The sample FIFO keeps up with a chain only while a core
cycle is shorter than a sample period, so at longer periods tagged samples are
refused and the summary's gap bit is set. The heartbeat is judged by edges of
``rx_beat`` sampled in ``clk_core``, and a core period near an even multiple
of the sample period shows too few edges, so the chain is taken as stopped. The time of day still advances by 16/17 ns
per cycle, so times, measurements and corrections are valid only at 941 ps.


Partition
---------

Samples enter on ``rx_clk`` and cross into ``clk_core`` through an
asynchronous FIFO. Everything after the FIFO runs on ``clk_core`` and carries
a valid bit, so nothing stalls the sample stream. A sample arrives every 2.16
core cycles on average and every unit accepts one per core cycle.

.. list-table:: Partition units
   :header-rows: 1
   :widths: 16 12 26 46

   * - unit
     - clock
     - pipeline
     - function
   * - rx capture
     - rx_clk
     - one input register
     - registers ``rx_data`` and ``rx_valid``, tags each sample with the arm level (two synchronizer stages), writes the FIFO, toggles ``rx_beat`` every cycle
   * - sample FIFO
     - both
     - write one rx cycle, pointer synchronizers two cycles, read register one core cycle
     - 8 entries of 34 bits (gap, tag, sample), of which the core side reads one entry per cycle whenever it is not empty
   * - window control
     - clk_core
     - state machine
     - takes ``win_valid``, raises the arm level, discards untagged entries, counts cycles to the first tagged sample, feeds 63 + LAGS tagged samples, starts peak search and report
   * - interpolator
     - clk_core
     - fixed latency, given in Partition datapath
     - cubic Lagrange fractional delay in Farrow form, steered by the ``srv_mu`` taken at the window command
   * - correlator
     - clk_core
     - one sample per cycle into LAGS lanes
     - LAGS complex multiply-accumulate lanes against the 64-sample reference
   * - peak search
     - clk_core
     - sequential over the lags
     - squared magnitude, argmax, three-point parabolic fraction, CORDIC phase of the peak
   * - report
     - clk_core
     - one output register
     - summary beat, then LAGS lag beats, each held until accepted
   * - configuration
     - ring_clk, clk_core
     - ring node one ring cycle, then the apply handshake
     - reference table and ``ctrl`` over the ring, copied into the core side by the apply handshake

The reference is 64 entries of signed 4-bit I and Q, written over the ring.
The core side copies a configuration set only while no window is running, so a
window always correlates against one complete table.

Window operation
~~~~~~~~~~~~~~~~

Windows are commanded in time, not in sample indices, because ``rx_clk`` is
asynchronous to the core. The scheduler sends ``win_valid`` for one cycle, in
cycle c0, with the exchange number on ``win_event``. The time of day in that
cycle is T_cmd. The partition accepts the command when it is idle and its
``ctrl`` enable bit is 1. It then latches ``win_event`` and ``srv_mu``, raises
``win_busy`` from cycle c0 + 1 and raises the arm level.

The arm level crosses into ``rx_clk`` through two flops, and every sample
registered after it arrives carries tag 1. The core side reads the FIFO one
entry per cycle and discards untagged entries. The first tagged entry, read in
cycle c1, opens the window, and the first-sample count is c1 - c0, saturating
at 255. The window takes 63 + LAGS tagged samples, lowers the arm level after
the last of them, and then runs the peak search and the report. ``win_busy``
falls in the cycle after the last report beat is accepted.

The FIFO fills only while the partition's gate is closed. When a tagged sample
finds the FIFO full it is refused, the next entry written carries gap 1, and
the summary's gap bit is set. Refused untagged samples are not counted,
because they lie outside any window.

The top forms the arrival time of the peer's reference as::

   t4 = T_cmd + (count - L) x T_core + (lag + fraction - 1 - mu) x T_sample

where count is the summary's first-sample count, L the ``cross_latency``
register (the core cycles from a sample at the rx pins to its read), lag and
fraction the summary's peak, and mu the value of ``srv_mu`` that the partition
took at the command. The interpolator delays every sample by 1 + mu samples
(Partition datapath), so one sample is taken off with mu. Subtracting mu removes the interpolator's own steering
delay, which would otherwise move t4 by 1.017 ns for a mu of half a sample.
The scheduler never changes ``srv_mu`` of a peer from its ``win_valid`` until
its ``win_busy`` falls, so the top uses the same value. The count resolves the
crossing to one core cycle and the servo averages it. All terms are in
2^-16 ns, and the rounding is given in Top datapath. A count that saturates
at 255 gives a wrong t4. This happens only if ``rx_valid`` stays low for more
than 255 core cycles after the command.


Top
---

.. list-table:: Top units
   :header-rows: 1
   :widths: 18 10 26 46

   * - unit
     - gate
     - pipeline
     - function
   * - report collectors (8)
     - corr
     - input register, summary decode
     - take each partition's report, write its lag beats to the correlation buffer at {event, lag}, pass a summary that is not aborted to the differencing unit
   * - correlation buffers (8)
     - corr
     - one cycle write or read
     - ``fakeram_256x64``, one per peer, 16 events of 16 lag words
   * - message port
     - msg
     - input register and parser, output register
     - takes peer messages and read requests, sends measurements and read data
   * - timestamp buffers (2)
     - msg
     - one cycle write or read
     - ``fakeram7_64x256``, one exchange {t1, t2, t3, t4} per word at {peer[1:0], exchange}, peers 0 to 3 in the first and 4 to 7 in the second
   * - differencing unit
     - servo
     - t4 three cycles, match one, differencing three
     - forms t4, holds the two halves of an exchange per peer, differences a complete exchange, writes it to the timestamp buffer
   * - PI servo
     - servo
     - eight cycles per peer update
     - time and phase loops per peer with saturating integrators, driving the correction word and each peer's ``srv_mu``
   * - slot scheduler
     - always on
     - registers
     - slot table, window commands, T_cmd and mu per peer, ``srv_mu`` registers, one enable register per gate
   * - time of day
     - always on
     - port registers, counter
     - 64-bit time in 2^-16 ns, time-valid bit, epoch
   * - configuration
     - ring_clk, always on
     - ring node, apply handshake
     - the top's registers and the ring's entry

When the buffers hold 16 words per event and ``LAGS`` differs from 16, unused
words are written zero, and for more than 16 lags the 16 kept words are the
ones centred on the peak, clamped inside the lag range.

Slot scheduler
~~~~~~~~~~~~~~

A slot counter counts core cycles modulo ``slot_period``. In the cycle in
which the counter equals ``slot_offset_k``, the scheduler starts a 40-cycle
lead for peer k if bit k of ``peer_enable`` is 1, chain k is out of reset and
alive (its heartbeat showed an edge within the last 64 cycles), and the peer
is not busy. The lead opens gate ``peer_k``. When it ends, the scheduler sends
the command if the same conditions still hold, so ``win_valid_k`` is 1 in the
42nd cycle after the slot match, with the gate open for at least the 40
cycles before. Otherwise it skips that slot. The lead needs at least 32
cycles (Clock gating), and the host keeps ``slot_period`` at 64 or more.

You place the predicted arrival of peer k's reference about LAGS/2 samples
into the window through ``slot_offset_k``. The block does not move the window
to follow its estimates.

A new ``slot_period`` is used from the second cycle after the top copies it.
The counter keeps its count and wraps to 0 after it reaches the new period
less one, at once if it is already past it. A lead already under way still
ends in its command.

With each command the scheduler records T_cmd and holds it until its next
command to that peer, which is never sent while the peer is busy. The mu of t4
is the peer's ``srv_mu``, which stays fixed from the command until
``win_busy`` falls, after the summary has been taken. The exchange number sent
on ``win_event`` starts at 0 after a core reset and advances by one, modulo
16, with each command sent to that peer.

Exchange matching
~~~~~~~~~~~~~~~~~

A report and a peer message belong to one exchange when their exchange numbers
and epochs are equal. The differencing unit keeps two register sets per peer.
The message registers {t1, t2, t3, peer phase, exchange, epoch, valid} are
written with a peer message once its t2/t3 beat is taken, with the epoch of
the cycle after that beat, however long the message waits under contention. The
report registers {t4, own phase, exchange, epoch, valid} are written when a
summary that is not aborted has had its t4 formed, with the epoch of T_cmd. A
newer message or report replaces the one held on its side, except that a pair
that has formed is differenced first: a newer part of that peer waits for it
and is kept. Differencing for the peer starts
when both sides are valid with the same exchange and epoch and time-valid is
set, and both valid bits are then cleared. A report and a message whose
epochs differ are never paired, and each waits until a newer part on its own
side replaces it. Report and message can therefore arrive in either order, and
the difference always uses the four timestamps of one exchange.

The completed exchange is written to the timestamp buffer, and the time and
phase errors go to the servo. The phase error carries the per-peer half-turn
choice of ``half_turn``, and the servo makes no phase correction for peer k
until bit k of ``half_turn_set`` is 1, so the phase loop cannot lock half a
turn away.

Servo and outputs
~~~~~~~~~~~~~~~~~

The servo updates one peer in 8 core cycles. It starts an update as soon as
it is free and a peer waits, taking the lowest waiting peer first. The time
loop drives ``corr_out_word`` (48-bit signed, 2^-16 ns, saturating),
``corr_out_peer`` and a one-cycle ``corr_out_valid``. The phase loop produces
a new steering value for the peer. The scheduler writes it into the peer's
``srv_mu`` register at once if the peer is not busy, and otherwise holds it
until ``win_busy`` falls. A newer result for the same peer replaces one that
waits.

For every summary that is not aborted and is taken while time-valid is 1,
the message port sends a measurement beat with t4 and this unit's phase. A
read request returns one word of a correlation buffer or one exchange of a
timestamp buffer. Output beats leave in the order in which their jobs reach
the message port (Interface, Messages).


Formats
-------

Time of day
~~~~~~~~~~~

The time of day is a 64-bit count of 2^-16 ns, with whole nanoseconds in
bits [63:16] and the fraction in [15:0]. The core period of 16/17 ns is not a
whole number of units (61,680.94), so the counter adds 61,680 every cycle and
1 more on 16 of every 17 cycles. A phase counter runs modulo 17 and the carry
is skipped when it is 16. Seventeen cycles then add exactly 2^20 units
(16 ns), and T_core = 61,680 + 16/17 units.

``tod_in_strobe`` loads ``tod_in_time`` from the port registers and sets
time-valid (the cycle of the load is given in Top datapath). ``core_rst_n``
clears time-valid. The 8-bit epoch advances by one on each load, so stamps
taken before and after a step of the time are never differenced together.
A core reset sets the epoch to 0, and because the same reset clears every held
message and report, no exchange can straddle a reset either.

Sample period and steering
~~~~~~~~~~~~~~~~~~~~~~~~~~

T_sample is 400,000/3 units (133,333.33). The top applies it as a product with
at least two extra fractional bits, given in Top datapath. ``srv_mu`` is an
unsigned fraction of a sample of delay in units of 2^-16 sample. The summary's
fraction is signed in units of 2^-15 lag, within -0.5 to +0.5 lag, and every
phase is unsigned in units of 2^-16 turn.

Report beats
~~~~~~~~~~~~

A report is one summary beat followed by LAGS lag beats. ``rpt_last`` is 1 on
the last lag beat. An aborted report is a summary alone with aborted 1, every
other field 0, and ``rpt_last`` 1.

.. list-table:: Summary beat
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63
     - aborted
   * - 62:59
     - event, the ``win_event`` of the window
   * - 58:54
     - peak lag, 0 to LAGS - 1
   * - 53:46
     - first-sample count, core cycles from ``win_valid`` to the first tagged sample read, saturating at 255
   * - 45
     - gap, a tagged sample of this window was refused by a full FIFO
   * - 44:32
     - magnitude, bits [31:19] of the peak lag's squared magnitude
   * - 31:16
     - fraction, signed, 2^-15 lag
   * - 15:0
     - phase of the peak lag, 2^-16 turn

Lag beat l (l = 0 to LAGS - 1, in order) carries the I sum of lag l in
[63:32] and the Q sum in [31:0], both two's complement.

Message beats
~~~~~~~~~~~~~

Every beat is 128 bits, and the type is in [127:124] except on the t2/t3 beat.
Reserved bits are sent as 0 and ignored on input.

.. list-table:: Input beats (``msg_in_data``)
   :header-rows: 1
   :widths: 22 78

   * - beat
     - fields
   * - header, type 1
     - [123:121] peer, [120:117] exchange, [116:101] peer phase (2^-16 turn), [100:85] peer magnitude, [84:64] reserved, [63:0] t1, this unit's transmit time of the exchange
   * - t2/t3
     - always the beat after a header, with [127:64] t2 and [63:0] t3, the peer's receive and transmit times on the peer's clock
   * - read request, type 3
     - [123:121] peer, [120] buffer (0 correlation, 1 timestamp), [119:112] address. A correlation read addresses peer's buffer at {event[3:0], lag[3:0]}. A timestamp read addresses the buffer chosen by peer bit 2 at [117:112], which is {peer[1:0], exchange[3:0]}. A word never written since power-up reads as undefined data
   * - any other type
     - taken and dropped

.. list-table:: Output beats (``msg_out_data``)
   :header-rows: 1
   :widths: 22 78

   * - beat
     - fields
   * - measurement, type 1
     - [123:121] peer, [120:117] exchange, [116:101] own phase of the exchange, [100:85] own magnitude (the summary's 13 bits, zero-extended), [84:64] reserved, [63:0] t4
   * - correlation data, type 4
     - [123:121] peer, [119:112] address, [63:0] the word
   * - timestamp data, type 5
     - three beats. Beat 0 has [123:121] peer and [117:112] address, beat 1 carries t1 in [127:64] and t2 in [63:0], beat 2 carries t3 in [127:64] and t4 in [63:0]

Ring frames
~~~~~~~~~~~

The ring carries bytes with a valid bit on ``ring_clk``. A frame is exactly
four consecutive valid bytes, and frames are separated by at least one idle
cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - byte
     - content
   * - 0
     - [7:4] hop, [3:2] op (0 write, 1 read, 2 apply, 3 no-op), [1:0] reserved 0
   * - 1
     - register address
   * - 2
     - data [15:8]
   * - 3
     - data [7:0]

The nodes are, in ring order, the top (hop 0), then ``u_peer_0`` to
``u_peer_7`` (hops 1 to 8). Every node registers the stream and passes it on
one ring cycle later. The node of ``u_peer_7`` drives ``ring_out`` through the
top's wiring, with no register of the top's own, so a byte leaves nine ring
cycles after it enters. A node that receives hop 0 acts
on the frame and sends hop 15 on. It sends hop 1 to 14 on decremented and hop
15 unchanged. A write writes data to the register when byte 3 arrives, a read
replaces bytes 2 and 3 with the register's value, and an apply starts the
node's apply handshake. A frame to a missing address is marked taken, writes
nothing and reads 0.


Clock gating
------------

``clk_core`` has eleven regional gates: one per partition (``peer_0`` to
``peer_7``, on the spine and placed in the collector channel at the height of
the partition's ``clk_core`` pin) and one each for the ``corr``, ``servo`` and
``msg`` regions, on a root of their own at the port. The scheduler, the
time of day, the timing interface port registers, the top configuration's
core side, the ``srv_mu`` and window command registers and the gate enable
registers are always on. Each gate is an ``ICGx1_ASAP7_75t_R`` behind
``tte_clock_gate``, sized to ``ICGx5_ASAP7_75t_R`` by the tree stage, with SE
driven by ``test_mode``. Each gate has one enable
register, placed beside it, driving its enable with no logic between. The
enable register written at one edge decides the clock pulse of the next edge.

A gate is open while any term of its row below holds, and it closes in the
cycle after none does. Every row also includes ``core_rst_n`` low and for 16
cycles after it rises. The ``peer_k`` rows include ``ring_rst_n`` low, as
synchronized into the scheduler, and for 16 cycles after it rises there as well,
because the apply crossings sit behind those gates.

.. list-table:: Gate enables
   :header-rows: 1
   :widths: 14 86

   * - gate
     - open while any of these holds
   * - ``peer_k``
     - the 40-cycle lead before peer k's window command and the 3 cycles after it, ``win_busy_k``, ``rpt_valid_k``, ``cfg_pending_k`` as synchronized into the scheduler, or ``rx_rst_n_k`` low and for 16 cycles after it rises, as synchronized into the scheduler
   * - ``corr``
     - any ``rpt_valid_k`` (a report beat waits), a correlation read-out waiting or running, or a beat in a collector's pipeline
   * - ``servo``
     - the ``corr`` enable, an exchange waiting in the differencing unit, a peer update waiting or not yet taken, a measurement, a timestamp buffer write, ``corr_out_valid``, a new ``srv_mu`` waiting or a copy of the top configuration, and for 15 cycles after the last of these, which covers the differencing unit's pipeline and the four steps of L x K_C
   * - ``msg``
     - the ``servo`` enable, ``msg_in_valid`` as registered by the always-on input flop, or the message port busy (a beat in the parser, a read-out waiting or being sent, ``msg_out_valid``)

The timestamp buffers are clocked by the ``msg`` gate. The differencing unit
writes each completed exchange into them, and that write holds the ``servo``
enable and so the ``msg`` enable too. The differencing unit never reads them.

The lead must be at least 32 cycles, so that the FIFO drains the entries
that collected while the gate was closed before the command is sent, and the
scheduler's 40 cycles leave 8 to spare. Eight stale entries drain at a
net rate of about 0.54 entries per cycle (one read per cycle against one write
per 2.16 cycles) in about 15 cycles, plus three cycles for the pointer
synchronizers and two for the enable register and gate. A stale entry left at
the command would delay the first tagged read and bias the count.

Every valid and ready that crosses from an always-on region into a gated
region (``win_valid_k``), and the message port's ``msg_in_ready`` and
``msg_out_valid``, is driven from an always-on register and is forced
inactive while the receiving gate is closed or closes in the next cycle.
``rpt_ready_k`` is the collector's ready, forced to 0 by the always-on open
flag of the ``corr`` gate, and the collector takes a beat only while the
``peer_k`` gate's open flag is 1 as well. A valid from one gated
region into another needs no forcing, because the receiving region's enable
includes every request that the sender can make. The ``peer_k`` gate closes
only while ``win_busy_k`` is 0, so a closed partition never holds a report.

The reset terms make every synchronizer behind a gate see its reset.
Sixteen cycles after a reset rises cover the three-stage reset synchronizers
and the core side of the apply handshakes. The FIFO clear sequence (see
Resets) can take up to 20 core cycles. If the gate closes before it ends, the
sequence stops with the FIFO held empty and finishes within the 32-cycle lead
of the next window, before the command.


Resets
------

Each clock domain has its own active-low reset: ``core_rst_n``,
``ring_rst_n`` and ``rx_rst_n_k`` per chain. Each asserts asynchronously and
deasserts through ``tte_reset_sync`` in its own domain. Functional registers
use a synchronous reset from the synchronized reset, because no ASAP7 scan
flop has an asynchronous reset. The crossing state (FIFO pointers and their
Gray copies, handshake toggles, synchronizer stages) and the reset
synchronizers use asynchronous-reset flops, stay out of the scan chains, and
clear even with a stopped clock. A crossing is cleared when either of its
domains resets, through that reset synchronized into the other domain, and
neither side transfers until an out-of-reset flag from the other side has
crossed. Every port valid and ready is gated by its domain's raw reset, so no
transfer is taken in the cycle in which a reset asserts.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect
   * - ``core_rst_n``
     - Clears every ``clk_core`` register of the top and all partitions, time-valid and the epoch included, while every gate is held open. Raises ``fifo_clear`` in every partition, which clears each FIFO's read side and, through the write-side reset synchronizer, its write side. Clears the apply handshakes (both sides) and ``cfg_pending``. The ring nodes and the shadow registers keep their values, and the host sends an apply after the reset to use them in the core again.
   * - ``ring_rst_n``
     - Clears the ring nodes, the shadow registers, ``status`` and the apply handshakes (both sides). The core-side copies keep their values, so windows, servo and scheduler run on with the set applied last. The partition gates are held open for the reset and 16 cycles after.
   * - ``rx_rst_n_k``
     - Stops partition k's rx capture and FIFO writes, and ``rx_beat_k`` stops toggling. The core side aborts an open window and clears the FIFO in the order below. The scheduler holds gate ``peer_k`` open, opens no window on chain k while the reset is seen, and the other chains are unaffected.

Minimum length
~~~~~~~~~~~~~~

With the clocks running, a reset must last at least four cycles of the slowest
clock of the logic that sees it. Some of that logic sees the reset through an
ordinary two-flop synchronizer, which samples the level at its own edges and
would miss a pulse shorter than one of its periods. Four periods leave room
for a sample lost to metastability and for the three-stage release.

.. list-table::
   :header-rows: 1
   :widths: 16 48 18 18

   * - reset
     - slowest clock that must see it
     - four cycles
     - minimum
   * - ``core_rst_n``
     - ``ring_clk``, at the ring side of the apply handshakes
     - 40 ns
     - 40 ns
   * - ``ring_rst_n``
     - ``ring_clk``
     - 40 ns
     - 40 ns
   * - ``rx_rst_n_k``
     - ``rx_clk_k`` at the capture, ``clk_core`` at the partition and the scheduler
     - 8.1 ns
     - 40 ns

The rx reset is given the same 40 ns so that one figure serves every reset.
``clk_core`` and ``ring_clk`` must run for at least 40 ns of every reset. A
register that sees no edge in reset keeps its old value, so a port valid or
ready driven from it could take a transfer into logic that is still in reset.
Only ``rx_clk_k`` may be stopped through a reset. The crossing state then
clears at once, and the rx registers clear within the first three edges after
the clock starts.

After a reset ends, a port takes transfers only once its reset synchronizer
has released (three cycles of its clock) and, for a crossing, once the other
side's out-of-reset flag has crossed. For the sample FIFO that takes at most
20 core cycles after a core or rx reset rises (two synchronizers, the 4-cycle
hold of ``fifo_clear`` and three ``rx_clk`` cycles of release), and for the
apply handshakes at most 8 ring cycles. The interface gives the first usable
cycle of each port.

Window abort
~~~~~~~~~~~~

An open window is abandoned when the partition's core side sees the rx reset,
or when the synchronized ``rx_beat`` shows no edge for 32 core cycles while
the window is open (a stopped ``rx_clk``). For these rules a window is open
from cycle c0 + 1 through the cycle in which its last tagged sample is taken,
so an rx reset or a stopped ``rx_clk`` after that leaves a normal report. The
abort clears the correlator and window state, lowers the arm level and sends a
one-beat aborted report. ``win_busy`` falls in the cycle after that beat is
accepted. The top writes nothing to the correlation buffer for an aborted
report, sends no measurement and passes nothing to the servo. The scheduler
marks a chain dead after 64 core cycles without an edge, and opens no window
on a dead chain. A window commanded on a chain whose clock stopped less than
64 cycles before, and stays stopped, is abandoned by the partition's 32-cycle
rule.

FIFO clear ordering
~~~~~~~~~~~~~~~~~~~

An rx reset never clears the FIFO's write pointer directly, because the core
side would then read stale entries or see the pointer change while it runs.
The order is this:

#. ``rx_rst_n_k`` asserts. The rx capture is held in reset and writes stop.
#. The core side sees the reset through a ``clk_core`` synchronizer, treats
   the FIFO as empty, stops reading and aborts any open window.
#. The core side raises ``fifo_clear``. It clears the read pointer
   synchronously and, through the write side's reset synchronizer
   (asynchronous assert), the write pointer and its Gray copy.
#. ``fifo_clear`` is held until the synchronized rx reset has been released
   and 4 more core cycles have passed.
#. The write side leaves reset through its reset synchronizer (three
   ``rx_clk`` cycles), and its out-of-reset flag crosses into ``clk_core``
   before any entry is read.

``core_rst_n`` raises ``fifo_clear`` as well, through an asynchronously set
flop.


Budgets
-------

Clock latency
~~~~~~~~~~~~~

The targets allow at most 595 ps of ``clk_core`` insertion delay to every flop
and SRAM, at most 100 ps of skew, and the timing interface's port registers
within 545 +/- 25 ps, at SS with OCV. Every sink must therefore lie in one
100 ps window that contains 520 to 570 ps and ends at 595 ps or earlier. The
plan places every region's sinks between 510 and 580 ps, and every port
register between 530 and 560 ps, which leaves 15 ps to the insertion limit,
30 ps to the skew limit and 10 ps to each end of the port window.

``clk_core`` enters at the middle of the east edge. A root buffer beside the
port drives four branches, each of which is padded at its start until its
sinks' mean arrival reaches 545 ps. ``ring_clk`` is a clock of its own, listed
here because its tree is built in the same stage:

.. list-table:: Trunk branches at SS with 5% OCV
   :header-rows: 1
   :widths: 24 46 30

   * - branch
     - path
     - sinks
   * - partitions
     - spine buffer in the collector channel, four quarter buffers of two gates each, the partition's gate at the height of its ``clk_core`` pin, then the partition's own tree
     - every partition register
   * - top regions
     - a root of its own, then the ``corr``, ``servo`` and ``msg`` gates at the middle of their regions' registers and a tree under each
     - the gated top registers and the SRAM clock pins
   * - port registers
     - a root of its own and one tree
     - the always-on registers that capture or launch a ``tod_*``, ``corr_out_*`` or ``msg_*`` port
   * - always-on
     - a root of its own and one tree
     - the other always-on registers
   * - ring
     - ``ring_clk`` is a clock of its own, with a tree to the same leaf slew
     - the ring registers and the partitions' ring pins

.. list-table:: Latency budget at SS with 5% OCV
   :header-rows: 1
   :widths: 60 40

   * - segment
     - planned latency
   * - port and root buffer
     - 30 ps
   * - partitions: spine, quarters and wire to the gate
     - 120 ps
   * - partitions: regional gate and the wire over the correlation buffer to the pin
     - 50 ps
   * - partitions: pads
     - the rest, about 60 ps
   * - partition's own tree, mean (routed partition)
     - 285 ps
   * - top regions: gate and tree
     - 250 to 300 ps, padded to 545 ps
   * - sink arrival, mean
     - 545 ps
   * - sink arrival, range
     - 510 to 580 ps
   * - timing interface port registers
     - 530 to 560 ps

Each SRAM clock pin is driven by a buffer of its own beside the pin, a copy
of the nearest leaf buffer of its region's tree on that leaf's input net, so
that it arrives with the registers of its region. The partition's subtree is
fixed when it is hardened, and the top balances its trunk and gates to the
eight partition pins.


Gate enable
~~~~~~~~~~~

Each enable is launched by its enable register, an always-on register beside
the gate on the always-on root, at full latency (545 ps), and captured by the
gate early in the tree. The partition gates' clock arrives at about 200 ps and
the ``corr``, ``servo`` and ``msg`` gates' at about 100 ps (run t07, tree
stage). The always-on root and the gates' branches part at the root buffer
beside the port (7 ps), so OCV applies to almost the whole of both clock
paths and to the data path. The top regions' gates bind:

.. list-table:: Enable path of a top region's gate at SS
   :header-rows: 1
   :widths: 70 30

   * - term
     - ps
   * - period
     - 941
   * - gate clock arrival
     - + 96
   * - enable register clock arrival
     - - 545
   * - OCV on both clock paths after the root buffer (5% of 538 and of 89)
     - - 32
   * - clock to Q with OCV (75 x 1.05)
     - - 79
   * - gate enable setup
     - - 58
   * - setup uncertainty (3% of 941)
     - - 28
   * - left for the data path with OCV
     - 295
   * - wire and buffer delay, 295 / 1.05
     - 281

A partition gate, whose clock arrives about 100 ps later, leaves about 370 ps.
The cell figures are those of the kit's SS Liberty for RVT cells at small load
and slew: about 75 ps of clock to Q for ``DFFHQNx1_ASAP7_75t_R`` and about
58 ps of enable setup for ``ICGx5_ASAP7_75t_R``. The budget holds while the
enable register sits beside its gate with no logic between. At FF every delay
shrinks while the period does not, so the margin grows. Hold is met by more
than 350 ps at SS, because the register's clock arrives that much later than
the gate's.

Ports
~~~~~

Every budget except the rx group counts from the mean clock arrival at the
port registers, at every corner. The table uses the SS figures above, 75 ps
of clock to Q and 20 ps of setup. The east port registers are held within +/- 25 ps of the mean,
the other top registers within +/- 45 ps, and the ring registers within
+/- 100 ps of theirs.

.. list-table:: Top port budgets at SS
   :header-rows: 1
   :widths: 20 16 64

   * - ports
     - external delay
     - left inside the die
   * - ``tod_in_*``
     - 612 ps in
     - 941 - 612 - 28 - 20 - 25 = 256 ps from pin to port register
   * - ``corr_out_*``
     - 612 ps out
     - 941 - 612 - 28 - 75 - 25 = 201 ps from port register to pin
   * - ``msg_in_*``
     - 376 ps in
     - 941 - 376 - 28 - 20 - 45 = 472 ps
   * - ``msg_out_*``
     - 376 ps out
     - 941 - 376 - 28 - 75 - 45 = 417 ps
   * - ``ring_in_*``
     - 5 ns in
     - 10,000 - 5,000 - 300 - 20 - 100 = 4,580 ps
   * - ``ring_out_*``
     - 5 ns out
     - 10,000 - 5,000 - 300 - 75 - 100 = 4,525 ps
   * - ``rx_data_k``, ``rx_valid_k``
     - 916 ps in, from ``rx_clk_k`` at the pin
     - 2,034.5 - 916 - 61 - 20 = 1,037 ps plus the ``rx_clk`` latency to the capture registers
   * - ``scan_in``, ``scan_out`` (shift)
     - 3 ns
     - about 6.6 ns

The minimum external delay is 0, so a register whose clock arrives later than
the mean needs that much data delay for hold. Keep the ``rx_clk`` latency to
the capture registers short (about 100 ps), so that hold repair on the 33
inputs of each chain adds few cells. The partitions touch the west edge, so
the top's routes of ``rx_clk_k`` and the rx data are short and of equal
length, and the 916 ps budget passes to the partition unchanged.

Between partition and top, every ``clk_core`` port is registered on both
sides. The partition is constrained with 600 ps of input and output delay from
the mean ``clk_core`` arrival at its port registers, which leaves it 238 ps
from register to pin after clock to Q, and 293 ps from pin to register. Flat,
with the launching and capturing registers up to 90 ps apart, the top's route
may take 490 ps from a partition pin to a top register and 435 ps from a top
register to a partition pin. ``cfg_pending`` and
``rx_beat`` are crossings and are held to one core period.

Report to correction
~~~~~~~~~~~~~~~~~~~~

The requirements statement (Targets) allows at most 20 core cycles, without
contention, from a partition's summary beat accepted at the top
(``rpt_valid`` and ``rpt_ready`` high) to ``corr_out_valid``. The first budget was
15. Matching by exchange and subtracting mu in t4 add four cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - plan
     - now
   * - report input register and summary decode
     - 2
     - 1
   * - hand-off to the differencing unit
     - 1
     - 1
   * - t4: products (two stages) and sum
     - 0
     - 0
   * - exchange match and start
     - 0
     - 1
   * - differencing from registered t1 to t3, t4 and phases
     - 3
     - 4
   * - servo update
     - 8
     - 8
   * - correction output register
     - 1
     - 1
   * - total
     - 15
     - 16

The timestamp buffer stays off this path, because t1 to t3 are copied into
per-peer registers when the message arrives. The bound assumes that the
exchange's message is already held. When the message comes last, the
correction follows its t2/t3 beat within the same bound. The stage split
inside t4, differencing and the servo is in Top datapath, and any change there
must keep the total at 20 or less. Counting the cycle in which the summary
beat is accepted as S, ``corr_out_valid`` is high in cycle S + 16. The products
of L x K_C are formed beside the datapath from the ``cross_latency`` register,
and t4 is summed in the arrival tree with the difference.

Peer update
~~~~~~~~~~~

One peer update takes 8 core cycles. The servo starts an update as soon as it
is free and a peer waits, so an update never waits for a fixed slot. With all
eight peers waiting at once the last starts after 56 cycles and reaches the
correction output after 56 + 16 = 72 cycles. At the reset slot period of 4,096
cycles the servo is busy for at most 64 of them.


Floorplan
---------

The top is laid out as the data flows. Samples enter on the west edge, each
partition reports on its east edge, the collectors write the correlation
buffers beside the report pins, the message port and its timestamp buffers
sit under the north edge, and the corrections leave from port registers
against the east edge, where ``clk_core`` enters.

Each partition must touch the west edge, where its samples arrive, so the
eight partitions are strips stacked in one column, with ``u_peer_0`` at the
north and ``u_peer_7`` at the south, in ring order. Each strip has its rx
pins on its west edge and every other pin on its east edge. The strips stand
on a 43.2 um pitch, a multiple of 2.16 um (eight rows, and a whole number of
M4 tracks), so the plain channels between them are 0.54 um wide and hold no
cells.

.. list-table:: Top floorplan, um from the south-west corner of the die
   :header-rows: 1
   :widths: 40 20 24 16

   * - region
     - x
     - y
     - orientation
   * - rx buffer column (rows)
     - 2.16 to 4.536
     - 2.16 to 347.22
     -
   * - strips ``u_peer_0`` to ``u_peer_7``, 238.14 x 42.66
     - 5.616 to 243.756
     - 304.56 - 43.2 k to 347.22 - 43.2 k
     - R0
   * - correlation buffer k, beside strip k
     - 246.24 to 262.96
     - 304.56 - 43.2 k to 346.56 - 43.2 k
     - MY
   * - collector channel (rows)
     - 264.04 to 278.856
     - 2.16 to 347.22
     -
   * - timestamp buffer, peers 0 to 3
     - 279.936 to 313.186
     - 295.92 to 342.72
     - R0
   * - timestamp buffer, peers 4 to 7
     - 279.936 to 313.186
     - 246.24 to 293.04
     - R0
   * - message port buffers (rows)
     - 264.04 to 313.2
     - 343.8 to 347.22
     -
   * - servo, differencing, scheduler, time of day (rows)
     - 264.04 to 313.2
     - 2.16 to 245.16
     -

The correlation buffers are mirrored, so their pins face east into the
collector channel, and the timestamp buffers face west into the same
channel. A band of rows above the timestamp buffers holds the buffers of the
message ports. The collectors, the regional gates with their enable registers, the
correlation read-out and the message port logic are placed in the channel.
The partitions' report and clock pins reach it over the correlation buffers
on M6, the one horizontal layer above the SRAMs' M1 to M4, with M5 and M7 for
the turns. The servo, the differencing unit,
the scheduler and the time of day lie in the rows under the timestamp
buffers, with the timing interface port registers against the east edge.
Every macro keeps a 1.08 um halo on each side where cells stand. The
correlation buffers stand 1.2 um apart and the strips 0.54 um apart, with no
rows between them.

The rx buffer column holds one ``BUFx4_ASAP7_75t_R`` for each sample port
(``rx_data_k``, ``rx_valid_k``, ``rx_rst_n_k``) and one for each forwarded
clock ``rx_clk_k``, on the row of its pin, 280 buffers in all. Each buffer is
fixed and drives every load of its port, and the column is blocked to every
other cell.

The SRAM sizes come from the kit's abstract views: ``fakeram_256x64`` is
16.72 x 42.0 um and ``fakeram7_64x256`` is 33.25 x 46.8 um, both with their
pins on one vertical edge on M4. These and every other SRAM figure here (area,
power for IR) rest on the abstract fakeram model and are estimates.

The outline follows from the strips and the starting utilization. The strip
stack is 8 x 42.66 + 7 x 0.54 = 345.06 um high, which with the 2.16 um core
margin gives a die 349.38 um high. Across, the rx column and its halo
(3.456 um), the strips (238.14 um), their halo and the correlation column
(19.2 um with halos) and the timestamp buffers (33.25 um with a halo) are
fixed, and the collector channel is widened in steps of 0.432 um until the
top's own cells, 7,519.8 um2 with every flop counted as its scan flop, fill
52% of the top's rows. The channel then is 14.688 um wide and the rows hold
14,400.8 um2, so the top starts at 52.2%.

.. list-table:: Outline at the starting utilization
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - tte_peer
     - tte_top
   * - cells, scan flops counted
     - 5,542.3 um2
     - 7,519.8 um2
   * - rows for the cells
     - 9,557.2 um2 (core)
     - 14,400.8 um2
   * - starting utilization
     - 58.0%
     - 52.2%
   * - die
     - 238.14 x 42.66 um
     - 315.36 x 349.38 um
   * - die area
     - 10,159.0 um2
     - 110,180.5 um2
   * - aspect ratio
     - 5.58 (a strip)
     - 1.108

The top's die is thus 110,180.5 um2, inside the 116,000 um2 that the
requirements' utilization, the partitions, the SRAMs with their halos and the
rx column allow. An earlier floorplan put the correlation buffers in two
columns of four with a collector channel between them, a 15 um gate column
east of the strips and a 14 um east region, which left the top at 25.9% on a
130,852.6 um2 die.

Pins stand on the edges that Latten-TTE interface gives. ``clk_core``,
``core_rst_n``, ``tod_*`` and ``corr_out_*`` are on the east edge, each
chain's rx pins on the west edge beside its strip's pins, the message pins on
the north edge over the channel and the timestamp buffers, and the ring and
test pins on the north edge over the correlation column. West and east pins
are on M4 and north pins on M5.


Power
-----

The partitions route signals on M1 to M6 and keep their grid within M6: M1
and M2 rails, M5 and M6 straps, with the supply pins on the M6 straps. The top
routes signals on M1 to M7 and keeps M8 and M9 for power. Its grid has M1 and
M2 rails, M5 straps every 5.4 um and M6 straps every 5.4 um for each rail
over the whole core except the partitions, whose abstract blocks those
layers, M7 straps of 0.544 um every 10.8 um for each rail across the whole
die, and a mesh of 1.6 um straps every 10.8 um for each rail on M8 and on M9.
The M7 straps cross the partitions' M6 pins and join them with via arrays.
The SRAMs block M1 to M4 and take their supply from their M4 pins through the
M5 straps that cross them, and on through the M6 and M7 straps over them. The
rx buffer column holds one M5 pair (x 2.46 to 2.77 um), the M6 straps cross
it and the halo beside it, and the first M7 strap stands at x 4.86 um, so its
rails reach the grid without leaving the column.

Static IR drop is shared between the levels, because a partition's drop adds
to the top's. Each rail may drop 1.0% inside a partition and 1.5% at the top,
2.5% together. Sign-off judges the drop at the typical corner, where 1.5% of
0.7 V is 10.5 mV. Each SRAM is counted at 2 mW for IR analysis, an estimate on
the abstract model.

Feed model
~~~~~~~~~~

The chip is assembled flip-chip, and its core bump array is a full array of
copper pillars on a 40 um pitch, the pitch of the package's fine-pitch pillar
option. The array is aligned to the block, so bump (i, j) stands at
x = 20 + 40 i um and y = 20 + 40 j um from the die's south-west corner. It is
VDD where i + j is even and VSS where it is odd, a checkerboard in which each
rail's nearest bumps lie 56.6 um apart. The 315.36 x 349.38 um die holds
8 x 9 bumps, 36 on each rail. Each bump lands on a 16 um square pad, which
joins every M9 strap of its own rail that passes under it. Sign-off's feed
points are points on those straps inside each pad, 4 um apart along each
strap, generated from the grid by ``scripts/bump_sources.py``.

The pitch is set by the mesh. M9 is thin (0.401 ohm per square), so a feed
point can deliver only a few milliamperes before the drop in the strap beside
it uses up the top's share. At 40 um each bump carries about 5.6 mA on
average, and no point of the die is more than 40 um from a bump of either
rail.

Budget
~~~~~~

.. list-table:: Current on each rail at the typical corner
   :header-rows: 1
   :widths: 52 24 24

   * - load
     - power
     - current at 0.7 V
   * - eight partitions, 13.1 mW each from the partition's own run
     - 104.8 mW
     - 149.7 mA
   * - ten SRAMs, 2 mW each (estimate) on top of their Liberty power
     - 27.4 mW
     - 39.1 mA
   * - the top's own cells
     - 9.6 mW
     - 13.7 mA
   * - total
     - 141.7 mW
     - 202.4 mA

Each bump serves about 3,060 um2 of the die. Over the partitions the load is
1.84 uA/um2, so a bump above a partition carries about 5.9 mA. The drop
allowed on each segment of the path from a bump to a partition's pin is:

.. list-table:: Static drop budget at the top, each rail
   :header-rows: 1
   :widths: 50 26 24

   * - segment
     - estimate
     - allowed
   * - M9 under the pad, from the feed points to the M8 vias
     - 1.4 mV
     - 2.0 mV
   * - M8 to M9 via arrays under the pad
     - 0.2 mV
     - 0.4 mV
   * - M8 and M9 mesh, from the pad out to the farthest point of the bump's share
     - 3.8 to 6.4 mV
     - 6.5 mV
   * - M7 to M8 and M6 to M7 via arrays
     - 0.1 mV
     - 0.4 mV
   * - an SRAM's M4 pins through M5 and M6 to the M7 straps
     - 1.7 mV
     - 2.0 mV
   * - M7 straps, from an M8 strap to a partition's M6 pin
     - 0.8 mV
     - 1.5 mV
   * - margin
     -
     - 0.1 mV
   * - total at the top (1.5% of 0.7 V), worst of the partition and SRAM paths
     - 6.3 to 8.9 mV
     - 10.5 mV

The mesh term treats M8 and M9 as one sheet of 0.401 x 10.8 / 1.6 =
2.71 ohm per square for each rail, fed within 4 um of the pad's centre and
drained evenly out to the 32 um radius of the bump's share,
(I x 2.71 / 2 pi) x (ln(32 / 4) - 1/2) for I = 5.9 mA. That is the mean of a
bump's share. The die's corners that hold no bump of a rail lie up to 58.9 um
from the nearest one, and a resistor model of the straps gives 3.8 to 4.8 mV
there as the array is aligned, and 6.4 mV with the array shifted by half a
pitch, which the allowance covers. An SRAM draws up to 4.5 mA, 0.36 mA on
each M6 strap over it, at most 10.8 um from an M7 strap (1.65 mV). At a 21.6 um strap pitch
the same term is 7.6 mV and breaks its share, so M8 and M9 take 10.8 um, which
is also the widest pitch that leaves a strap of each rail under every 16 um
pad. A partition's 18.7 mA reaches it through 22 M7 straps of each rail and
its eight M6 pins, so an M7 segment carries at most about 0.21 mA, two
crossings' worth, over at most 5.4 um (0.737 ohm/um). The top's own rails carry the top cells' 13.7 mA and are
judged with them.

Sign-off draws a hardened block's current at the middle of each of its supply
pin shapes. The partition's abstract therefore gives each M6 supply strap as
pieces about 2.7 um long (the same metal), so that the current is drawn along
the strap where the top's vias feed it, as on the layout. Each piece is fed
within 5.4 um of a V6 array.

The first routed top, fed at nine points 129.6 um apart with M8 and M9 at a
21.6 um pitch and each partition's supply pins as whole straps, dropped 11.2%
(78.3 mV) on VDD. ``scripts/ir_split.py`` gives its split at ``u_peer_2``:
34.1 mV in M8, 25.8 mV in M7, 5.2 mV in M9, 5.2 mV along the partition's
pins, 3.4 mV in the vias and 4.5 mV that the model leaves unsplit. All of a
partition's current was drawn at the middle of its pins, 54 um of M8 from the
nearest feed point.


Scan
----

Flops are mapped to ``DFFHQNx1_ASAP7_75t_R`` and swapped to
``SDFHx1_ASAP7_75t_R`` by script, so the chains invert. Chains stay within one
clock domain and never end on a synchronizer's first stage. The crossing state
and the synchronizers are not scanned. The partition has four chains: 0 and 1
on ``clk_core``, 2 on ``rx_clk`` and 3 on ``ring_clk``. The top has 17: chains
0 to 7 are the top's ``clk_core`` segment k followed by ``u_peer_k``'s chains
0 and 1 and then by the top flop nearest the chain's ``scan_out`` port, so
that every core chain leaves the top from a register beside its port; chain 8 is the top's ``ring_clk`` flops followed by every partition's
ring chain, and chains 9 to 16 are the rx chains of partitions 0 to 7. The
scan ports stand in the RTL with outputs tied low and are listed as inserted.
