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
  partition and in the scheduler
* the configuration apply handshake between ``ring_clk`` and ``clk_core``, in
  the top and in each partition, and ``cfg_pending`` into the scheduler
* each reset into the other domains of the crossings that it clears

Every crossing path is constrained to one core period of delay.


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
at 255. The window takes 63 + LAGS tagged samples, lowers the arm level after the
79th, and then runs the peak search and the report. ``win_busy`` falls in the
cycle after the last report beat is accepted.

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
     - ring node, return register, apply handshake
     - the top's registers and the ring's entry and return

When the buffers hold 16 words per event and ``LAGS`` differs from 16, unused
words are written zero, and for more than 16 lags the 16 kept words are the
ones centred on the peak, clamped inside the lag range.

Slot scheduler
~~~~~~~~~~~~~~

A slot counter counts core cycles modulo ``slot_period``, and peer k's window
command falls in the cycle in which the counter equals ``slot_offset_k``. The
scheduler sends the command only if bit k of ``peer_enable`` is 1, chain k is
out of reset and alive (its heartbeat showed an edge within the last 32
cycles), the peer is not busy, and gate ``peer_k`` has been open for the 32
cycles before. Otherwise it skips that slot. The 32-cycle lead is counted
modulo ``slot_period``, which the host keeps at 64 or more.

With each command the scheduler records T_cmd and the peer's ``srv_mu`` and
holds them until its next command to that peer, which is never sent while the
peer is busy. The exchange number sent on ``win_event`` starts at 0 after a
core reset and advances by one, modulo 16, with each command sent to that
peer.

Exchange matching
~~~~~~~~~~~~~~~~~

A report and a peer message belong to one exchange when their exchange numbers
and epochs are equal. The differencing unit keeps two register sets per peer.
The message registers {t1, t2, t3, peer phase, exchange, epoch, valid} are
written when the t2/t3 beat of a peer message is taken. The report registers
{t4, own phase, exchange, epoch, valid} are written when a summary that is
not aborted has had its t4 formed, with the epoch of T_cmd. A newer message or
report replaces the one held on its side. Differencing for the peer starts
when both sides are valid with the same exchange and epoch and time-valid is
set, and both valid bits are then cleared. A pair whose epochs differ is
dropped. Report and message can therefore arrive in either order, and the
difference always uses the four timestamps of one exchange.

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

For every summary that is not aborted, the message port sends a measurement
beat with t4 and this unit's phase. A read request returns one word of a
correlation buffer or one exchange of a timestamp buffer. Output beats leave
in the order in which their causes arrived.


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
one ring cycle later, and a return register in the top drives ``ring_out``, so
a byte leaves ten ring cycles after it enters. A node that receives hop 0 acts
on the frame and sends hop 15 on. It sends hop 1 to 14 on decremented and hop
15 unchanged. A write writes data to the register when byte 3 arrives, a read
replaces bytes 2 and 3 with the register's value, and an apply starts the
node's apply handshake. A frame to a missing address is marked taken, writes
nothing and reads 0.


Clock gating
------------

``clk_core`` has eleven regional gates on the spine: one per partition
(``peer_0`` to ``peer_7``, placed beside the partition's ``clk_core`` pin) and
one each for the ``corr``, ``servo`` and ``msg`` regions. The scheduler, the
time of day, the timing interface port registers, the top configuration's
core side, the ``srv_mu`` and window command registers and the gate enable
registers are always on. Each gate is an ``ICGx1_ASAP7_75t_R`` behind
``tte_clock_gate``, with SE driven by ``test_mode``. Each gate has one enable
register, placed beside it, driving its enable with no logic between. The
enable register written at one edge decides the clock pulse of the next edge.

A gate is open while any term of its row below holds, and it closes in the
cycle after none does. Every row also includes two common terms: ``core_rst_n``
low and for 16 cycles after it rises, and ``ring_rst_n`` low and for 16 cycles
after it rises (the ring term matters only for the partition gates, where the
apply crossings sit).

.. list-table:: Gate enables
   :header-rows: 1
   :widths: 14 86

   * - gate
     - open while any of these holds
   * - ``peer_k``
     - the cycles from 32 before peer k's window command to 2 after it, ``win_busy_k``, ``cfg_pending_k`` as synchronized into the scheduler, or ``rx_rst_n_k`` low and for 16 cycles after it rises, as synchronized into the scheduler
   * - ``corr``
     - any ``win_busy_k`` (a report can arrive), a correlation read-out waiting or running, or a beat in a collector's pipeline
   * - ``servo``
     - the ``corr`` or ``msg`` enable, a summary or message in the differencing unit's pipeline, or a peer update waiting or running
   * - ``msg``
     - ``msg_in_valid`` as registered by the always-on input flop, a beat in the parser, a measurement or read-out waiting or being sent, ``msg_out_valid``, or a timestamp buffer write waiting

The 32-cycle lead lets the FIFO drain the entries that collected while the
gate was closed before the command is sent. Eight stale entries drain at a
net rate of about 0.54 entries per cycle (one read per cycle against one write
per 2.16 cycles) in about 15 cycles, plus three cycles for the pointer
synchronizers and two for the enable register and gate. A stale entry left at
the command would delay the first tagged read and bias the count.

Every valid and ready that crosses from an always-on region into a gated
region (``win_valid_k``, ``rpt_ready_k``, ``msg_in_ready``, ``msg_out_valid``)
is driven from an always-on register and is forced inactive while the
receiving gate is closed or closes in the next cycle. A valid from one gated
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
A reset with a stopped clock clears the crossing state at once, and the
synchronous registers clear within the first three edges after the clock
starts.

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
the window is open (a stopped ``rx_clk``). The abort clears the correlator and
window state, lowers the arm level and sends a one-beat aborted report.
``win_busy`` falls in the cycle after that beat is accepted. The top writes
nothing to the correlation buffer for an aborted report, sends no measurement
and passes nothing to the servo. The scheduler uses the same 32-cycle rule to
mark a chain dead, and opens no window on a dead chain.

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
plan places every sink between 500 and 590 ps, which leaves 5 ps to the
insertion limit and 10 ps to the skew limit.

.. list-table:: Latency at SS with 5% OCV
   :header-rows: 1
   :widths: 60 40

   * - segment
     - planned latency
   * - port to spine tap, root delay included
     - 270 ps
   * - regional gate
     - 35 ps
   * - partition or region subtree
     - 240 ps
   * - sink arrival, mean
     - 545 ps
   * - sink arrival, range
     - 500 to 590 ps
   * - timing interface port registers
     - 520 to 570 ps

The always-on sinks tap the spine through a buffer in place of the gate, so
they arrive at the same mean. The timing interface's port registers lie
beside the clock's entry on the east edge, so their branch is padded to reach
545 ps. The partition's subtree is fixed when it is hardened, and the top
balances its trunk and gates to the eight partition pins.

Gate enable
~~~~~~~~~~~

Each enable is launched by an always-on register at full latency (545 ps) and
captured by a gate early in the tree (270 ps). The common clock path ends at
the spine tap, so OCV applies to the 275 ps of the register's branch after it
and to the data path.

.. list-table:: Enable path at SS
   :header-rows: 1
   :widths: 70 30

   * - term
     - ps
   * - period
     - 941
   * - gate clock arrival
     - + 270
   * - enable register clock arrival
     - - 545
   * - OCV on the register's branch after the tap (5% of 275)
     - - 14
   * - clock to Q with OCV (75 x 1.05)
     - - 79
   * - gate enable setup
     - - 58
   * - setup uncertainty (3% of 941)
     - - 28
   * - left for the data path with OCV
     - 487
   * - wire and buffer delay, 487 / 1.05
     - 464

The cell figures are those of the kit's SS Liberty for RVT cells at small load
and slew: about 75 ps of clock to Q for ``DFFHQNx1_ASAP7_75t_R``, about 20 ps
of setup for it, and about 58 ps of enable setup for ``ICGx1_ASAP7_75t_R``.
The first estimate assumed 50 ps and 30 ps and a lump of 40 ps for OCV, and found about
520 ps. The budget holds while the enable register sits beside its gate with
no logic between. At FF
every delay shrinks while the period does not, so the margin grows. Hold is met
by more than 275 ps at SS, because the register's clock arrives that much
later than the gate's.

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
     - 2
   * - hand-off to the differencing unit
     - 1
     - 1
   * - t4: products (two stages) and sum
     - 0
     - 3
   * - exchange match and start
     - 0
     - 1
   * - differencing from registered t1 to t3, t4 and phases
     - 3
     - 3
   * - servo update
     - 8
     - 8
   * - correction output register
     - 1
     - 1
   * - total
     - 15
     - 19

The timestamp buffer stays off this path, because t1 to t3 are copied into
per-peer registers when the message arrives. The bound assumes that the
exchange's message is already held. When the message comes last, the
correction follows its t2/t3 beat within the same bound. The stage split
inside t4, differencing and the servo is in Top datapath, and any change there
must keep the total at 20 or less. As built, the summary reaches
``corr_out_valid`` in 16 cycles, with the always-on correction port register
after the servo, and the top bench's workload run measures 17 cycles counted
to the cycle in which ``corr_out_valid`` is seen.

Peer update
~~~~~~~~~~~

One peer update takes 8 core cycles. The servo starts an update as soon as it
is free and a peer waits, so an update never waits for a fixed slot. With all
eight peers waiting at once the last starts after 56 cycles and reaches the
correction output after 56 + 19 = 75 cycles. At the reset slot period of 4,096
cycles the servo is busy for at most 64 of them.


Floorplan
---------

Each partition must touch the west edge, where its samples arrive, so the
eight partitions are strips stacked in one column on the west side, with
``u_peer_0`` at the north and ``u_peer_7`` at the south, in ring order. Each
strip has its rx pins on its west edge and every other pin on its east edge.
The strips are 2 um apart, and these channels are plain and hold no cells.
Every area of the top that holds cells is at least 14 um wide, because
narrower rows get no taps.

East of the strips, a column of rows 14 um wide holds the regional gates,
their enable registers and the ring's daisy chain. The correlation buffers
follow in two columns of four, one row of two buffers per pair of peers, rows
in strip order from the north. The west column is mirrored (MY), so its pins
face east and both columns' pin edges face a collector channel between them.
The two timestamp buffers sit above the columns at the north, the west one
mirrored, with their pins facing a message channel that runs from the north
edge down between them. The servo, differencing unit, scheduler and time of
day lie east of the columns, with the timing interface port registers
against the east edge. Every macro keeps a 1 um halo.

The SRAM sizes come from the kit's abstract views: ``fakeram_256x64`` is
16.72 x 42.0 um and ``fakeram7_64x256`` is 33.25 x 46.8 um, both with their
pins on one vertical edge on M4. These and every other SRAM figure here (area,
power for IR) rest on the abstract fakeram model and are estimates.

.. list-table:: First floorplan, um from the south-west corner of the core
   :header-rows: 1
   :widths: 34 22 22 22

   * - region
     - x
     - y
     - orientation
   * - strips ``u_peer_0`` to ``u_peer_7``, 155 x 32
     - 0 to 155
     - 238 - 34k to 270 - 34k
     - R0
   * - gate and ring column (rows)
     - 156 to 170
     - 0 to 270
     -
   * - correlation buffers, west column (even peers)
     - 171 to 187.72
     - rows below
     - MY
   * - collector channel (rows)
     - 188.72 to 202.72
     - 0 to 221
     -
   * - correlation buffers, east column (odd peers)
     - 203.72 to 220.44
     - rows below
     - R0
   * - correlation buffer rows, south edges
     -
     - 178.2 (peers 0, 1), 134.2 (2, 3), 90.2 (4, 5), 46.2 (6, 7)
     -
   * - timestamp buffer, peers 0 to 3
     - 171 to 204.25
     - 222.2 to 269
     - MY
   * - message channel (rows)
     - 205.25 to 219.25
     - 222 to 270
     -
   * - timestamp buffer, peers 4 to 7
     - 220.25 to 253.5
     - 222.2 to 269
     - R0
   * - servo, differencing, scheduler, time of day (rows)
     - 221.44 to 255
     - 0 to 221
     -

The core is 255 x 270 um, an aspect ratio of 1.06:1. The die adds the core
margin of the floorplan script. The sizes from the first synthesis replace
these figures.

The first guess was about 231 x 270 um. Its strips are right in height
(8 x 32 + 7 x 2 = 270 um), and 81 um east of the strips would hold the
correlation columns (14 + 16.72 + 14 + 16.72 um plus halos, leaving about
15 um for the east rows). The north row does not fit, because the two
timestamp buffers are 66.5 um wide together and need a 14 um message channel
between them, so the region east of the strips must be about 100 um wide. The
strips are 155 um long instead of 150 so that they start at 58%.

.. list-table:: Area at the first guess of 0.12 um2 per instance
   :header-rows: 1
   :widths: 44 28 28

   * - item
     - partition
     - top
   * - standard cells
     - 24,000 x 0.12 = 2,880 um2
     - 16,000 x 0.12 = 1,920 um2
   * - SRAMs
     -
     - 8 x 702.2 + 2 x 1,556.1 = 8,730 um2
   * - outline
     - 155 x 32 = 4,960 um2
     - 68,850 - 8 x 4,960 = 29,170 um2 outside the strips
   * - utilization, cells and SRAMs over outline
     - 58%
     - 36.5%

The top's outline is set by the SRAMs' shapes and the strips' height, not by
its cell area, so the top starts well below the 52% of the requirements
statement (Floorplan). The first guess reached 52% only by counting 80 x 256 um
(about 20,500 um2) as the top's area, which leaves out the 14 um of height in
the channels between the strips and the width that the timestamp row needs. The top's standard cells are placed with a target density of 52%
in the rows that they use.

Pins stand on the edges that Latten-TTE interface gives. ``clk_core``,
``core_rst_n``, ``tod_*`` and ``corr_out_*`` are on the east edge, and each
chain's rx pins on the west edge beside its strip. ``msg_*``, ``ring_*`` and
the test ports are on the north edge, the message pins above the message
channel.


Power
-----

The partitions route signals on M1 to M6 and keep their grid within M6: M1
and M2 rails, M5 and M6 straps, with the supply pins on the M6 straps. The top
routes signals on M1 to M7. Its M8 and M9 mesh carries power, with M7 straps
down to the partitions' M6 pins and to the top's own cells. The SRAMs block
M1 to M4 and take their supply from M4 pins under the M5 to M7 straps.

Static IR drop is shared between the levels, because a partition's drop adds
to the top's. Each rail may drop 1.0% (6.3 mV at 0.63 V) inside a partition
and 1.5% (9.45 mV) at the top, 2.5% together. Each SRAM is counted at 2 mW for
IR analysis, an estimate on the abstract model. The top is fed from supply
sources on the M9 straps on a 40 um grid, starting at (20, 20) um for VDD and
offset by half a pitch in x for VSS, which stand in for the chip's bumps.


Scan
----

Flops are mapped to ``DFFHQNx1_ASAP7_75t_R`` and swapped to
``SDFHx1_ASAP7_75t_R`` by script, so the chains invert. Chains stay within one
clock domain and never end on a synchronizer's first stage. The crossing state
and the synchronizers are not scanned. The partition has four chains: 0 and 1
on ``clk_core``, 2 on ``rx_clk`` and 3 on ``ring_clk``. The top has 17: chains
0 to 7 are the top's ``clk_core`` segment k followed by ``u_peer_k``'s chains
0 and 1, chain 8 is the top's ``ring_clk`` flops followed by every partition's
ring chain, and chains 9 to 16 are the rx chains of partitions 0 to 7. The
scan ports stand in the RTL with outputs tied low and are listed as inserted.
