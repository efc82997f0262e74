Latten-TTE interface
====================

This is what you see at the ports of ``tte_top`` and ``tte_peer`` and in the
ring registers. The beat and frame formats are in the specification, section
Formats, and the window timing and t4 in its sections Partition and Top.

Every output of both levels comes from a register. Every port valid and ready
is also gated by its domain's raw reset, so it falls in the cycle in which
the reset asserts. A transfer on a valid/ready pair happens at a rising edge
at which both are 1. An output valid of this design stays 1, with its data
unchanged, until the transfer, and the same is required of every input valid.


Ports of tte_top
----------------

For k = 0 to 7 the rx group appears once per chain with the suffix ``_k``
(``rx_clk_0`` to ``rx_clk_7`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 8 47

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - east
     - core clock, 941 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - east
     - core reset, active low
   * - ``rx_clk_k``
     - in
     - 1
     -
     - west
     - sample clock of chain k, 2.0345 ns
   * - ``rx_rst_n_k``
     - in
     - 1
     - async
     - west
     - reset of chain k, active low
   * - ``rx_data_k``
     - in
     - 32
     - rx_clk_k
     - west
     - sample, I in [31:16] and Q in [15:0], two's complement
   * - ``rx_valid_k``
     - in
     - 1
     - rx_clk_k
     - west
     - a sample is present, taken in every cycle in which it is 1
   * - ``msg_in_valid``
     - in
     - 1
     - clk_core
     - north
     - input beat valid
   * - ``msg_in_ready``
     - out
     - 1
     - clk_core
     - north
     - input beat taken when valid is also 1
   * - ``msg_in_data``
     - in
     - 128
     - clk_core
     - north
     - input beat
   * - ``msg_out_valid``
     - out
     - 1
     - clk_core
     - north
     - output beat valid
   * - ``msg_out_ready``
     - in
     - 1
     - clk_core
     - north
     - output beat taken when valid is also 1
   * - ``msg_out_data``
     - out
     - 128
     - clk_core
     - north
     - output beat
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - north
     - ring byte in
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - north
     - ring byte present
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - north
     - ring byte out, nine ring cycles after it entered
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - north
     - ring byte present
   * - ``tod_in_time``
     - in
     - 64
     - clk_core
     - east
     - time of day to load, 2^-16 ns
   * - ``tod_in_strobe``
     - in
     - 1
     - clk_core
     - east
     - load ``tod_in_time`` in this cycle
   * - ``corr_out_word``
     - out
     - 48
     - clk_core
     - east
     - time correction, signed, 2^-16 ns, saturating
   * - ``corr_out_peer``
     - out
     - 3
     - clk_core
     - east
     - peer of the correction
   * - ``corr_out_valid``
     - out
     - 1
     - clk_core
     - east
     - one cycle per time-loop update, the only cycle in which word and peer are meaningful
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - 1 holds every clock gate open, 0 in ``func``
   * - ``scan_in``
     - in
     - 17
     -
     - north
     - chains 0 to 7 ``clk_core``, 8 ``ring_clk``, 9 to 16 ``rx_clk_0`` to ``rx_clk_7``
   * - ``scan_out``
     - out
     - 17
     -
     - north
     - chain outputs, tied 0 in the RTL until the chains are inserted

The external delays are 612 ps for ``tod_in_*`` and ``corr_out_*``, 376 ps for
``msg_*`` and 5 ns for ``ring_*``, each from the mean clock arrival at the
port registers, and 916 ps for the rx group from ``rx_clk_k`` at its pin.


Ports of tte_peer
-----------------

Every port is on the partition's east edge except the rx group, which is on
its west edge.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 11 60

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, from the partition's regional gate
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``rx_clk``
     - in
     - 1
     -
     - forwarded sample clock
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - rx reset
   * - ``rx_data``
     - in
     - 32
     - rx_clk
     - I in [31:16], Q in [15:0], two's complement
   * - ``rx_valid``
     - in
     - 1
     - rx_clk
     - sample present
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - ring byte in
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring byte present
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - ring byte out, one ring cycle after it entered
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ring byte present
   * - ``rpt_valid``
     - out
     - 1
     - clk_core
     - report beat valid
   * - ``rpt_ready``
     - in
     - 1
     - clk_core
     - report beat taken when valid is also 1
   * - ``rpt_data``
     - out
     - 64
     - clk_core
     - report beat
   * - ``rpt_last``
     - out
     - 1
     - clk_core
     - last beat of a report
   * - ``srv_mu``
     - in
     - 16
     - clk_core
     - steering, unsigned, 2^-16 sample of delay, a level taken with an accepted ``win_valid``. It is 0 after a core reset until the peer's first phase-loop update is written to it.
   * - ``win_valid``
     - in
     - 1
     - clk_core
     - window command, one cycle
   * - ``win_event``
     - in
     - 4
     - clk_core
     - exchange number of the command
   * - ``win_busy``
     - out
     - 1
     - clk_core
     - 1 from the cycle after an accepted ``win_valid`` until the cycle after the last report beat is taken
   * - ``cfg_pending``
     - out
     - 1
     - ring_clk
     - an apply waits for the core side
   * - ``rx_beat``
     - out
     - 1
     - rx_clk
     - heartbeat. It toggles on every ``rx_clk`` edge while the rx domain is out of reset, and it is 0 from the first ``rx_clk`` edge after ``rx_rst_n`` falls. After ``rx_rst_n`` rises the reset synchronizer takes three edges, so the first toggle, from 0 to 1, comes on the fourth ``rx_clk`` edge. If ``rx_clk`` is stopped for the whole reset, ``rx_beat`` keeps its value until the first edge after the release, which clears it.
   * - ``rx_rst_n_east``
     - out
     - 1
     - asynchronous
     - ``rx_rst_n`` passed through the strip to the east edge, raw and active low, for the top's rx reset synchronizer; the top has no rows under the strip to buffer it
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode
   * - ``scan_in``
     - in
     - 4
     -
     - chains 0 and 1 ``clk_core``, 2 ``rx_clk``, 3 ``ring_clk``
   * - ``scan_out``
     - out
     - 4
     -
     - chain outputs, tied 0 in the RTL

In the top, ``u_peer_k`` takes ``rx_clk_k``, ``rx_rst_n_k``, ``rx_data_k``
and ``rx_valid_k``, its ring input from the node before it, and its core
ports from the collector and the scheduler of peer k.


Transfers
---------

Report
~~~~~~

A report is a summary beat and then LAGS lag beats, or a summary alone when
aborted. The partition holds each beat until it is taken. The top's
``rpt_ready`` is the collector's ready, forced to 0 while the ``corr`` gate is
closed, and the collector takes one beat per cycle while the partition's gate
is open as well. A read-out of the same correlation buffer waits until the
report's writes leave the buffer free, so it can wait up to about 17 cycles.
``win_busy`` falls in the cycle after the beat with ``rpt_last`` is taken.

Window command
~~~~~~~~~~~~~~

``win_valid`` is 1 for one cycle, with ``win_event`` in the same cycle. The
partition accepts it when it is idle, out of reset, and ``ctrl`` bit 0 is 1,
and then takes ``srv_mu`` in the same cycle. The top holds ``srv_mu`` of a
peer constant from that peer's ``win_valid`` until its ``win_busy`` falls.

Messages
~~~~~~~~

The port takes one input beat per cycle while ``msg_in_ready`` is 1. It
takes a beat only in a cycle that follows one with ``msg_in_valid`` at 1, or
while it still handles an earlier beat, so hold ``msg_in_valid`` until the
beat is taken. A header beat is always followed by its t2/t3 beat. The
per-peer message registers are written in the cycle after the t2/t3 beat is
taken. A message that arrives while the differencing unit may still need the
held message of that peer for an earlier exchange waits in the unit instead.
While one message waits there, ``msg_in_ready`` is 0 from the next cycle and
the port keeps the t2/t3 beat of a second such message, or of any message of
the waiting one's peer, until the unit can take it. Each wait lasts at most 16
cycles and happens only under contention (Top datapath, Contention and hold
rules). A message carries the epoch of the cycle after its t2/t3 beat is
taken, however long it waits. The port holds one read request.
``msg_in_ready`` is 0 from the second cycle after a read request is taken
until the last beat of its read-out is in an output register (below), and it
can be 1 from the first cycle in which that beat is there. The last beat is
the read-out's only beat for type 4 and its third for type 5.

Output beats leave in the order in which their jobs reach the port. A
measurement's job arrives 7 cycles after its summary is taken at the top, and
a read's job 1 cycle after the read request is taken, with the read first when
both arrive in one cycle. A read request taken up to 6 cycles after a summary
is therefore answered before that summary's measurement. The port has two
output registers, the one on ``msg_out`` and one behind it, and a beat in
either has started. Behind them the port holds at most one waiting measurement
per peer and one read-out. A newer measurement of a peer replaces a waiting
one in its place. A measurement that has started is not replaced, and the
newer one waits behind as a job of its own. A type 5 read-out leaves as three
consecutive transfers, and a measurement waits behind a read-out that has
started.

Outbound message timing
~~~~~~~~~~~~~~~~~~~~~~~

When ``msg_out`` is idle and ``msg_out_ready`` is 1, the measurement beat of a
summary is valid exactly 9 cycles after the cycle in which the summary beat
was taken at the top. When the peer's message for the same exchange is
already held and the servo is free, ``corr_out_valid`` follows 16 cycles after
the summary was taken, within the 20 cycles that the specification allows.
When the message completes the exchange later, ``corr_out_valid`` follows 16
cycles after the cycle in which its t2/t3 beat is taken, and up to 20 when
that beat is taken 1 to 4 cycles after the summary, while the summary's
report is still on its way to its record.
Verification uses the first rule to find when a summary entered the top.

Time of day and correction
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tod_in_time`` is sampled in the cycle in which ``tod_in_strobe`` is 1. There
is no handshake. A strobe while the time of day is in reset is ignored.
``corr_out_valid`` is 1 for one cycle per time-loop update, with the word and
peer in the same cycle.

Ring
~~~~

The ring has no back-pressure. A frame is four consecutive valid bytes, and
frames are separated by at least one idle cycle. Each node passes every byte
on one ring cycle later, changed as the specification's Ring frames section
says. A frame that a node took leaves ``ring_out`` with hop 15, one to a
missing register included. A frame that no node took leaves with its hop
decremented by nine, or with hop 15 if it entered with hop 15.


Ring registers
--------------

Registers are 16 bits. Unused bits read as 0 and are ignored on write. A read
returns the ring-side (shadow) value, which the core uses only after an
apply. A write or read to an address not listed is marked taken, writes
nothing and reads 0.

.. list-table:: Top registers (hop 0)
   :header-rows: 1
   :widths: 11 15 9 10 55

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``slot_period``
     - RW
     - 0x1000
     - core cycles between window slots of one peer, at least 64
   * - 0x01 to 0x08
     - ``slot_offset_k``
     - RW
     - 0x0000
     - core cycle in the slot at which peer k's 40-cycle lead starts (0x01 is peer 0), with ``win_valid_k`` in the 42nd cycle after it, where a value of ``slot_period`` or more sends no command
   * - 0x09
     - ``peer_enable``
     - RW
     - 0x0000
     - [7:0] one bit per peer, only enabled peers are commanded
   * - 0x0A
     - ``cross_latency``
     - RW
     - 0x0000
     - L, unsigned core cycles, used in t4. The crossing from a sample's rx edge to its read takes 4.2 to 5.2 core cycles (one rx period, two synchronizer edges and the read register), so 5 is the nominal value; the host may calibrate it
   * - 0x0B
     - ``kp_time``
     - RW
     - 0x0000
     - proportional gain of the time loop, format in Top datapath
   * - 0x0C
     - ``ki_time``
     - RW
     - 0x0000
     - integral gain of the time loop
   * - 0x0D
     - ``kp_phase``
     - RW
     - 0x0000
     - proportional gain of the phase loop
   * - 0x0E
     - ``ki_phase``
     - RW
     - 0x0000
     - integral gain of the phase loop
   * - 0x0F
     - ``half_turn``
     - RW
     - 0x0000
     - [7:0] per-peer half-turn choice of the phase error
   * - 0x10
     - ``half_turn_set``
     - RW
     - 0x0000
     - [7:0] per peer, the choice is made (no phase correction for a peer whose bit is 0)
   * - 0x11
     - ``status``
     - RO
     - 0x0000
     - [0] apply pending, [1] write or apply refused (sticky, cleared by a read of ``status``)

.. list-table:: Partition registers (hop k + 1 for ``u_peer_k``)
   :header-rows: 1
   :widths: 11 15 9 10 55

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00 to 0x1F
     - ``ref``
     - RW
     - 0x0000
     - reference entries 2a in [7:0] and 2a + 1 in [15:8] at address a, each entry signed 4-bit I in [7:4] and Q in [3:0]
   * - 0x20
     - ``ctrl``
     - RW
     - 0x0000
     - [0] windows enabled
   * - 0x21
     - ``status``
     - RO
     - 0x0000
     - [0] apply pending, [1] write or apply refused (sticky, cleared by a read of ``status``)

Apply
~~~~~

A node's writes go to shadow registers in ``ring_clk``. An apply frame starts
the apply handshake: the ring side toggles a request, the core side copies
every shadow register into its own copies and toggles an acknowledge, and the
apply is pending until the acknowledge has crossed back. ``cfg_pending`` and
``status`` bit 0 show it. The scheduler holds the partition's gate open while
``cfg_pending`` is 1. A partition copies only while no window runs, so a
window uses one complete set. The top copies in one core cycle as soon as the
request has crossed, whether or not a servo update runs. An update issues its
eight products over 8 cycles: products 0 to 3 take kp + ki from registers
loaded one cycle after the copies, and products 4 to 7 take ki from the
copies. An update that runs across a copy can therefore form its correction
and phase step with the old gains and its integrators with the new ones. To
avoid that, apply new servo gains while no exchange of any peer can complete.

While an apply is pending, writes to that node are refused and set ``status``
bit 1. An apply is refused, and sets the same bit, while one is pending or
before the core side's out-of-reset flag has crossed after a reset. Leave at
least 64 ring cycles between an apply and the next write to the same node,
and read ``status`` to confirm that the apply was taken.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ring write and a core read of the same register
     - The core reads only its copies, which change only when an apply is copied. A partition's window and the scheduler see the old set or the new one whole. A servo update that runs across the top's copy can mix old and new gains (Apply).
   * - ring write while an apply is pending
     - Refused. ``status`` bit 1 is set and stays set until ``status`` is read. The frame is still marked taken.
   * - apply while an apply is pending
     - Refused as a write is.
   * - ring read while an apply is pending
     - Allowed, and returns the shadow value.
   * - apply copied in the cycle in which a window command is accepted
     - The command is judged by the ``ctrl`` copy in force before that cycle, and the window runs with the new reference table.
   * - report write and a read-out of the same correlation buffer in one cycle
     - The write goes first, and the read-out waits until the report's writes leave the buffer free, up to about 17 cycles (Report), so a read of the same address returns the new word.
   * - completed exchange write and a read-out of the same timestamp buffer in one cycle
     - The same rule: the write first, the read-out in the next cycle, returning the new exchange at the same address.
   * - peer message and report of the same exchange
     - Either order. Differencing starts when the later part arrives, with the four timestamps of that one exchange. Parts of different exchanges wait, each replaced by a newer part on its own side. Parts of one exchange but different epochs are never paired, and wait in the same way.
   * - a new part arrives in the cycle in which the held pair of that peer is taken for differencing
     - The pair is differenced and the new part is kept.
   * - a newer part of a peer while that peer's complete exchange waits for differencing
     - The exchange is differenced first, at most 8 cycles after its later part arrived. A newer summary waits for it, and a newer message waits in the differencing unit (Messages).
   * - a second message of one exchange around its summary
     - The message differenced is the last whose t2/t3 beat was taken before the cycle in which the summary beat is taken at the top. When none was taken before it, the first taken in or after that cycle is used. The message not used is kept.
   * - two summaries reach the differencing unit in one cycle
     - Each peer has its own registers, so both are held. They are differenced one per cycle and their updates run one after the other, lowest peer first.
   * - servo result for a peer while ``srv_mu`` must hold (from ``win_valid`` until ``win_busy`` falls)
     - The result waits in the scheduler and is written to ``srv_mu`` in the cycle after ``win_busy`` falls. A newer result replaces a waiting one. A result in the cycle of ``win_valid`` also waits.
   * - ``win_valid`` while ``win_busy`` is 1, or while ``ctrl`` bit 0 is 0
     - Ignored, and nothing in the partition changes. The scheduler does not send it.
   * - ``tod_in_strobe`` in the cycle of a ``win_valid``
     - T_cmd and its epoch are the values before the load, so the report is not differenced against a message taken after it.
   * - unknown message type
     - The beat is taken and dropped.
   * - read request while another waits
     - ``msg_in_ready`` is 0 until the waiting one starts.
   * - measurement and read data ready together
     - In the order in which their jobs reach the port (Messages). A newer measurement of a peer replaces a waiting one of the same peer in its place, but not one already in an output register.
   * - updates of several peers waiting
     - One at a time, each in 8 cycles, lowest waiting peer first.


Ports around a reset
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - while it is low
     - first transfer after it rises
   * - ``core_rst_n``
     - ``msg_in_ready``, ``msg_out_valid``, ``rpt_valid``, ``rpt_ready``, ``win_valid`` and ``corr_out_valid`` are 0, and ``win_busy`` is 0 from the first core edge of the reset. ``tod_in_strobe`` is ignored. A read request that the port took and has not answered is dropped, and the host repeats it.
     - Count the first whole core cycle after the reset rises as the first. The timing unit must load the time again. A strobe in the first two cycles is ignored, one in the third may be taken or ignored, and one from the fourth on is taken. ``msg_in_ready`` rises no earlier than the fourth cycle, and a beat offered earlier waits. A partition also takes ``win_valid`` no earlier than the fourth cycle.
   * - ``ring_rst_n``
     - ``ring_out_valid`` is 0 and no byte is taken.
     - A node takes a frame only after it has seen ``ring_in_valid`` at 0 after its own reset ended (three ring cycles after ``ring_rst_n`` rises). A frame cut by the end of the reset is dropped whole, and nothing of it is passed on. Start the first frame 8 ring cycles after the reset rises. An apply is refused until the core side's out-of-reset flag has crossed, at most 8 ring cycles.
   * - ``rx_rst_n_k``
     - No sample is taken, and ``rx_beat_k`` stops.
     - Samples are written into the FIFO once the clear sequence has released its write side, and are read once the write side's flag has crossed into ``clk_core``, at most 20 core cycles after the reset rises. Samples offered before are not taken.

Every reset must last at least 40 ns, and ``clk_core`` and ``ring_clk`` must
run for at least 40 ns of it. Only ``rx_clk_k`` may be stopped through a
reset. The specification's section Resets gives what each reset alone does.
