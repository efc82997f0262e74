Top datapath
============

The top datapath turns each peak report and each peer message into a clock offset, a
phase error and, through a time-shared PI servo, a correction word for the radio timing
unit and a steering value for the peer partition. It consists of three units on clk_core.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``tte_tod``
     - 64-bit time of day with time-valid bit and epoch, and the timing interface input
       port registers
   * - ``tte_diff``
     - t4 formation, message and report records per peer, exchange matching, offset and
       phase error, one held update per peer for the servo
   * - ``tte_servo``
     - PI loops for time and phase with per-peer integrators, one update every 8 cycles,
       the correction output port registers

Every time in this document is in units of 2^-16 ns, written u. All arithmetic is
two's complement, and every right shift of a signed value rounds toward minus infinity.
The reference model (``model/top_model.py``) implements each rule below in the same
integers, and ``model/gen_top_vectors.py`` writes the unit vectors in
``tests/cases/top/`` from it.

Time of day
-----------

The counter adds 61,680 u every cycle, plus 1 u on 16 of every 17 cycles. A phase counter
runs 0 to 16, and the extra unit is skipped while it reads 16. After n cycles from a load
the counter has therefore advanced by exactly floor(n x 2^20 / 17) u, which is the exact
core period of 16/17 ns truncated to whole units. It never drifts against true time by
more than one unit.

``tod_in_time`` and ``tod_in_strobe`` are registered by the port registers inside
``tte_tod``, which are the first flops after the ports. A strobe seen in cycle k is in the
port register in cycle k + 1, and ``tod`` shows the loaded time in cycle k + 2. The load
sets the phase counter to 16, so the first step after a load adds 61,680 u and the next 16
steps add 61,681 u.

.. list-table:: tte_tod state
   :header-rows: 1

   * - Register
     - Reset
     - On a load
     - Otherwise
   * - ``tod[63:0]``
     - 0
     - ``tod_in_time``
     - adds the step
   * - ``time_valid``
     - 0
     - 1
     - holds
   * - ``epoch[7:0]``
     - 0
     - adds 1, wrapping
     - holds
   * - phase counter
     - 16
     - 16
     - 16 then 0, else adds 1

A core reset clears the epoch along with every record that carries an epoch, so nothing
taken before a reset can be matched after it. The counter keeps running from 0 while
``time_valid`` is low.

Arrival time t4
---------------

For a summary of peer k, ``tte_diff`` forms

   t4 = T_cmd + rC, with rC = floor(C / 2^16),

   C = (count - L) x K_C + ((lag - 1) x 2^16 + 2 x fraction - mu) x K_S + 2^15

where T_cmd is ``cmd_time`` of the peer, count the first-sample count of the summary, L
the ``cross_latency`` register, lag and fraction the summary fields (fraction in 2^-15
lag), and mu the ``cmd_mu`` value taken with the window (2^-16 sample). The sum inside the
parentheses is the arrival position in 2^-16 sample. One sample is taken off because the
interpolator delays every sample by 1 + mu samples. t4 is formed modulo 2^64.

.. list-table:: Constants, scaled by 2^16
   :header-rows: 1

   * - Constant
     - Value
     - Exact value
     - Error bound of the term
   * - K_C, T_core x 2^16
     - 0xF0F0F0F0 (4,042,322,160)
     - 2^36 / 17 = 4,042,322,160.94
     - below 1 u for every count and L
   * - K_S, T_sample x 2^16 per 2^-16 sample
     - 133,333
     - 400,000 / 3 = 133,333.33
     - below 11 u for any lag, below 6 u for lags under 16

One rounding is applied, to the nearest unit with halves rounded up, after all terms are
added. K_C has the byte pattern 0xF0 repeated, so count x K_C is two shifted copies of
the count repeated four times, and L x K_C is computed beside the datapath in four
registered steps from ``cross_latency``, none with an add wider than 24 bits. A change of
``cross_latency`` therefore reaches t4 four cycles later. The steps run on the ``servo``
clock, and each copy of the top configuration holds that gate open for 16 cycles, so they
follow a copy even while no exchange is under way.

Records and matching
--------------------

``tte_diff`` keeps two records per peer. A message record holds t1, t2, t3, the peer
phase, the exchange number and the epoch of the cycle after its t2/t3 beat is taken. A
beat that the port holds keeps that epoch with it (``msg_epoch``), however long it waits.
After a strobe in cycle k, a message whose t2/t3 beat is taken up to cycle k therefore
carries the old epoch, and one taken from cycle k + 1 on the new one. A report record
holds t4, the own phase, the exchange number and the epoch of T_cmd, which the scheduler
records with T_cmd and passes on ``cmd_epoch``. A time load between a window command and
its summary therefore keeps that report from pairing with a message taken after the load.
A newer message or report replaces the held one of the same peer, except while the held
one may still be differenced (Contention and hold rules).

An exchange is differenced when both records of a peer are held, their exchange numbers
and epochs are equal, and ``time_valid`` is high. The common case takes a shortcut. When a
summary enters the pipeline and the message of the same exchange is already held in the
epoch of the summary's T_cmd, the summary is differenced at once and no report record is
written. When the message comes later, the report record is written in the cycle in which
the summary's job leaves the pipeline, and the match is taken from the two records. A pair
that a part written in a cycle completes requests its turn in that same cycle, since its
job reads the records a cycle after its grant. Both records are released when differencing
starts.

Each job is granted in one cycle and decided in the next. The grant looks only at request
bits, and the decision compares the records of every peer in parallel and then picks the
granted peer's result, so no compare follows a wide select. Because the records are read
one cycle after the grant, a message taken in the grant cycle is already in the record
that the job reads. A message taken in the decision cycle is kept, and the held message
that it replaces is the one differenced.

A summary taken while ``time_valid`` is low gives no measurement, no report record and no
update. Aborted reports never reach ``tte_diff``. A ``tod_in_strobe`` between the two
halves of an exchange changes the epoch, so that exchange is measured but never
differenced.

.. list-table:: Outputs per job
   :header-rows: 1

   * - Job
     - ``meas_*``
     - ``ts_write_*``
     - Update to the servo
     - Report record
   * - summary, message held
     - yes
     - yes
     - yes
     - no
   * - summary, no matching message
     - yes
     - no
     - no
     - written
   * - match from the records
     - no
     - yes
     - yes
     - released

``ts_write_data`` is {t1, t2, t3, t4} with t1 in bits 255:192, written at
{peer[1:0], exchange} of the buffer chosen by peer[2].

Offset and phase error
----------------------

The difference D = t2 - t1 + t3 - t4 is formed modulo 2^64 and read as a signed 64-bit
number. The time error is floor(D / 2), saturated to the 48-bit signed range
[-2^47, 2^47 - 1]. floor(D / 2) fits when D[63:48] are all equal.

The phase error follows the half-turn rule. The phase difference d = peer phase - own
phase is taken modulo 2^16 and read as signed. The error is (d >> 1) + half_turn[k] x 2^15,
wrapped to 16 bits, which is d >> 1 with bit 15 inverted when ``half_turn[k]`` is set.
``update_phase_enable`` is ``half_turn_set[k]`` at the time the job entered the pipeline.
While it is low the servo updates the time loop alone.

Servo
-----

Gains are unsigned Q8.8 (0x0100 is a gain of 1). Integrators saturate. For an update of
peer k with time error e and phase error p:

.. list-table:: Servo arithmetic
   :header-rows: 1

   * - Result
     - Rule
     - Range
   * - ``corr_out_word``
     - I_t + ((kp_time + ki_time) x e >> 8)
     - saturated to 48 bits signed
   * - new I_t
     - I_t + (ki_time x e >> 8)
     - saturated to 48 bits signed
   * - ``mu_value``
     - 2^15 + I_p + ((kp_phase + ki_phase) x p >> 8)
     - clamped to 0 to 65,535
   * - new I_p
     - I_p + (ki_phase x p >> 8)
     - saturated to 16 bits signed

The correction and the steering value use the integrator before this update plus both
terms of the current error. The mu and I_p rows apply only when the phase loop is enabled.
Otherwise ``mu_valid`` stays low and I_p holds. Integrators reset to 0. The steering value
is centred at half a sample, so a peer with no phase error and an empty integrator is
steered by 0x8000.

The servo has one 17 x 16 multiplier that takes one product per cycle. An update issues
eight products in a fixed order. The gain sums kp + ki are registered from the gain
registers, so a gain write reaches the servo in the next cycle.

.. list-table:: Products of one update
   :header-rows: 1

   * - Issue
     - Gain
     - Operand
     - Used for
   * - 0, 1, 2
     - kp_time + ki_time
     - e[15:0], e[31:16], e[47:32]
     - correction
   * - 3
     - kp_phase + ki_phase
     - p
     - steering value
   * - 4, 5, 6
     - ki_time
     - e[15:0], e[31:16], e[47:32]
     - time integrator
   * - 7
     - ki_phase
     - p
     - phase integrator

The three time products are summed in carry-save form with their weights 1, 2^16 and
2^32, and the integrator (times 2^8) joins with the last one. A second update of the same
peer, started 8 cycles later, reads each integrator in the cycle after the first update
writes it, so back-to-back updates of one peer need no bypass.

Pipelines
---------

Cycles are counted from the cycle in which ``summary_valid[k]`` is high (cycle 0).

.. list-table:: tte_diff
   :header-rows: 1

   * - Stage
     - Register at end of cycle
     - Work
   * - grant
     - 0
     - summary fields of every valid peer held; lowest requesting peer, summaries first,
       into one-hot grant registers
   * - select
     - 1
     - one-hot reads of the granted peer's registers; match from the per-peer compares;
       copy of t1 to t3, carried with the job to its buffer write; position lag x 2^16 +
       2 x fraction
   * - arrival tree
     - 2
     - 18 unsigned rows of C to two rows (six levels of 3:2 counters); t2 - t1 + t3 - T_cmd
       to two rows; phase error
   * - merge
     - 3
     - difference rows for D x 2^16 and t4 rows, three levels of 3:2 counters
   * - segments
     - 4
     - 16-bit carry and 32-bit segment sums of D and of t4, with and without carry in
   * - result
     - 5
     - segment select, halving and saturation into the update register of the peer; t4
       into the measurement register
   * - record
     - 6
     - report record written from the measurement register

.. list-table:: tte_servo, cycles after the update is taken
   :header-rows: 1

   * - Stage
     - Register at end of cycle (issue j)
     - Work
   * - operand
     - j
     - gain and 16-bit operand select
   * - multiply
     - j + 1
     - 17 partial product rows to two
   * - product
     - j + 2
     - 18-bit and 17-bit segment sums of the product, the upper with and without carry
       in; integrator read for the next stage
   * - accumulate
     - j + 3
     - product segment select; carry-save sum of the time products, or phase sum
   * - total
     - j + 4
     - three 22-bit segment sums of the 66-bit sum, the upper two with and without carry in
   * - output
     - j + 5
     - segment select, scale by 2^-8, saturate, ``corr_out_*`` and ``mu_*`` registers, or
       integrator write

The update register is written at the end of cycle 5 and ``update_valid`` is high in
cycle 6. If the servo is idle it takes the update in cycle 6. Issue 2 reaches the output
stage at the end of cycle 6 + 7, so ``corr_out_valid`` and ``mu_valid`` of ``tte_servo``
are high in cycle 14. The report collector raises ``summary_valid`` in the cycle after it
accepts the summary beat, and the always-on correction port register of the top adds one,
so ``corr_out_valid`` is high at the east edge in cycle S + 16, with S the cycle in which
the summary beat is accepted. The specification's limit is 20.

.. list-table:: Report-to-correction latency without contention
   :header-rows: 1

   * - Step
     - Cycles
   * - report input register (collector)
     - 1
   * - grant and selection into the differencing pipeline
     - 2
   * - differencing to the update register
     - 4
   * - servo, update taken to the last time product summed
     - 7
   * - servo output register
     - 1
   * - correction port register at the east edge
     - 1
   * - total
     - 16

The servo is ready whenever its step counter is idle and takes a new update every 8
cycles while updates are pending. ``tte_diff`` holds one update per peer and always offers
the lowest pending peer, so eight pending updates are served in 64 cycles. A newer result
for a peer replaces a pending one that the servo has not taken.

Contention and hold rules
-------------------------

Summaries are granted one per cycle, lowest peer first, ahead of matches from the
records. Eight summaries in one cycle are all granted by the end of cycle 7 and selected
by cycle 8, and their updates reach the servo in peer order. ``tte_diff`` copies the fields of every summary beat in its valid cycle,
because the collector's beat register takes the first lag beat in the next cycle.
``cmd_time[k]`` and ``cmd_mu[k]`` are read in the select stage, so they must stay
unchanged from cycle 0 to cycle 8. The scheduler holds them until the window's
``win_busy`` falls, which with 8 lags is cycle 8 at the earliest, and a waiting steering
value is written at the end of that cycle.

Every job carries its own copy of t1, t2 and t3 to its buffer write, so a summary whose
message is held is always differenced at once. A match from the records waits only for
summaries, and is granted at most 8 cycles after its later part arrives. Until a pair is
granted, a summary of the same peer waits, because its grant releases the report record.
The message record is the only copy of t1 to t3 until a job takes it, so a newer message
of a peer waits in a park register while that peer's summary waits for its grant with a
message held, while a summary that found no match travels to its report record, and while
a pair waits. The park holds one message and writes it into the record once the record is
no longer wanted. While the park is full, the message port's ready register falls, and a
second message waits in the port (``msg_hold``) when it needs the park or is of the parked
message's peer. The latter waits until the park is empty, so a record takes at most one
message per cycle: a parked message that completes a pair is in the record for a cycle
before the next message of its peer can reach it, and that message is then parked behind
the pair. Of two messages of one exchange taken after its summary, the first is therefore
differenced and the second is kept. A message taken in the summary's own cycle while an
older message of the peer is held waits in the park through the summary's grant, so a
summary whose record holds no match takes the park's message when it has the summary's
peer, exchange and epoch, and the record that the park reaches in that cycle is released
in the next. Each wait lasts at most 16 cycles and happens only under contention.

Verification
------------

A unit testbench joins the three units and replays ``datapath_exchanges.hex`` and
``datapath_tod.hex``. It replaces ``summary_data`` with random words after each valid
cycle, as the collector does. It checks every t4, time error, phase error, buffer word, correction
word and steering value against the model, and that no other output event occurs. The
vectors hold 35 exchanges: message first and summary first, the half-turn choice, the
phase loop held off, offsets beyond 48 bits of both signs, both edges of the 48-bit range,
integrator saturation, extreme summary fields and ``cross_latency`` of 0xFFFF, t4 across
the 64-bit wrap, two exchanges across an epoch change, eight summaries in one cycle, and
three updates of one peer 8 cycles apart. The time-of-day cases include 1,700 cycles and
a wrap of all 64 bits. All of them match.

.. list-table:: Measured
   :header-rows: 1

   * - Figure
     - Result
   * - ``summary_valid`` to ``corr_out_valid``, no contention
     - 14 cycles for every timed exchange
   * - interval between updates taken by the servo, eight pending
     - 8 cycles
   * - value mismatches against the model
     - 0 (a single flipped expected bit is reported as a mismatch)

The unit testbench is not part of the repository. The top-level testbench covers these
units in place.

Synthesis
---------

Each unit was synthesized alone with Yosys (``synth -flatten``, ``abc`` to the ASAP7 RVT
slow-corner libraries).

.. list-table:: Cells per unit
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - ``tte_tod``
     - 484
     - 143
   * - ``tte_diff``
     - 22,209
     - 5,201
   * - ``tte_servo``
     - 6,462
     - 1,182

Most of ``tte_diff`` is per-peer state with its write enables and one-hot read selects:
the records (about 2,500 flip-flops), the summary fields (about 500) and the pending
updates (about 530). Together these units
exceed the planned size of the whole top level, which is about 16,000 placed instances
outside the partitions.

A timing check ran on the three units synthesized together with a Kogge-Stone adder map,
Booth multipliers, and ABC buffering and sizing, read in OpenSTA at 941 ps with ideal
clocks, no wires and no uncertainty. The worst slack was +38 ps and +90 ps in the last two
runs. Without a parallel-prefix
adder map a 32-bit addition alone misses the period, so the flow must map adders that way.
Earlier runs of the same check varied by about 100 ps on the 32-bit and 33-bit adders,
and flip-flops with high fanout are not buffered by ABC. The check is therefore an
estimate of logic depth and not a sign-off figure.
