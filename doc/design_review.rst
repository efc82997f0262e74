Design review
=============

Before design work the implementation plan was reviewed by reviewers who had
no part in it and who had only the requirements statement and the plan. They
worked concrete cases through it and reported each fault with a case that
fails. DR1 to DR13 come from that review. DR14 to DR19 come from a second
review of the detailed interface, resets and configuration, held the same
way. A high finding gives a wrong result, a lost transfer or a hang in normal
use, a medium one fails at a limit or breaks a budget, and a low one matters
only if a parameter moves. Each covering test says whether it passes, fails or has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - DR1
     - A window given as a sample index cannot be placed in time, because ``rx_clk`` is asynchronous to the core, so t4 cannot be formed. At 1 ppm the index leaves the window in about 16 ms.
     - high
     - Windows are commanded at a known T_cmd. The partition reports the core cycles from the command to its first tagged sample, and the top forms t4 from T_cmd, that count, the crossing latency and the peak.
     - top bench, run test=exchange, case reference at a known time for several rx phases, t4 within one core cycle plus the fraction error (passes)
   * - DR2
     - The sample FIFO stays full across a closed gate, and its old samples enter the next window as if they were new.
     - high
     - Samples carry the synchronized arm level as a tag and untagged ones are discarded. The gate opens 32 cycles before the command, and drops are counted only inside windows.
     - partition bench, run test=stale, case two windows 10 ms of sample time apart with the FIFO full between (passes); top bench, run test=workload, dropped samples with gating active (passes, 0)
   * - DR3
     - A timestamp beat has no room for the peer's carrier phase, so the phase loop sees only the one-way phase.
     - high
     - A peer message is a header beat (peer, exchange, phase, magnitude) and a t2/t3 beat. Phases are held per peer, and this unit sends its own phase in its measurement.
     - top bench, run test=phase, case a known path phase cancels in the phase difference (passes)
   * - DR4
     - 16/17 ns is 61,680.94 units of 2^-16 ns, so a step of 61,681 per cycle gains 0.95 us per second between loads.
     - medium
     - The counter adds 61,680 each cycle and 1 more on 16 of every 17 cycles. The sample period is applied with fractional bits.
     - top bench, run test=tod, case time of day after 17 x 100 cycles equals the exact value (fails, listed: the case does not allow the one-cycle crossing step); top model vectors (pass)
   * - DR5
     - With a lag count other than 16, some words of an event keep the lags of the event written 16 windows earlier.
     - low
     - Unused words are written zero, and above 16 lags the 16 kept words are clamped inside the lag range.
     - none while LAGS is 16, a bench case is added if LAGS moves
   * - DR6
     - A gate that closes during a handshake freezes or loses the transfer, for example the msg gate closing with ``msg_in_ready`` at 1, or a steering pulse sent to a gated partition.
     - high
     - Valid and ready at gate boundaries come from always-on registers and are forced inactive while the gate is closed or closing. Enables include pending requests, the msg gate opens on ``msg_in_valid``, and ``srv_mu`` is a level held per peer.
     - top bench, run test=gating, cases that close each gate in mid-transfer, with an assertion that no transfer completes into a closed region (passes)
   * - DR7
     - An rx or ring reset alone does not reach the logic behind a closed gate, which keeps old pointers and reads stale entries when the gate opens.
     - high
     - Every domain reset, synchronized into the scheduler, holds open the gates behind which its crossings sit, for the reset and 16 cycles after.
     - top bench, run test=resets, cases rx reset alone and ring reset alone, each with the gate closed (passes)
   * - DR8
     - With an ``rx_clk`` that never runs, a write pointer with synchronous reset keeps its power-up value and the core reads phantom samples.
     - high
     - Crossing state and reset synchronizers use asynchronous-reset flops outside the chains, out-of-reset flags cross before any transfer, and the heartbeat marks a dead chain.
     - top bench, run test=resets, cases one chain with no ``rx_clk`` and one stopped and restarted under reset (passes, also in the partition bench's test=abort); four-state reset check (not written yet)
   * - DR9
     - A ready register with synchronous reset stays 1 for the edge at which reset asserts, so a transfer is taken into logic that is being reset.
     - medium
     - Every port valid and ready is gated by its domain's raw reset.
     - partition bench and top bench, run test=resets, case reset asserted in each cycle of a transfer on every port (partition passes; two top cases fail and are listed)
   * - DR10
     - After a core reset alone the time of day restarts near zero, and a difference against peer stamps in true time wraps the 48-bit correction.
     - high
     - A time-valid bit and an epoch that advances on each load. Exchanges across epochs are skipped, a core reset clears every held part, and the correction and integrators saturate.
     - top bench, run test=tod, cases core reset alone in mid-traffic and a ``tod_in_strobe`` step between t1 and t4 (passes)
   * - DR11
     - The message port budget had no reference. Read at the clock pin, 376 ps leaves -104 ps at the planned latency.
     - high
     - The msg, ring, tod and corr budgets count from the mean clock arrival at the port registers.
     - sign-off timing in both modes (not run yet), and the early check in CI (runs)
   * - DR12
     - Held literally at FF, where the tree is about 285 ps, the 545 ps reference leaves about 22 ps for the east inputs.
     - medium
     - None. 545 ps is the SS latency of the clock that both ends share, so the reference follows the port registers' mean arrival at every corner, and the project's latency script holds that mean to 545 +/- 25 ps at SS.
     - latency script at SS and sign-off timing at every corner (not run yet)
   * - DR13
     - The first floorplan, 230 x 300 um, is 1.304:1, and 75 um east of the strips cannot hold the buffer columns, channels and logic.
     - medium
     - Strips 2 um apart, the west buffer column mirrored so both pin edges face the collector channel, timestamp buffers above the columns, cell areas at least 14 um wide. The specification widens the region east of the strips to 100 um for the timestamp row, a core of 255 x 270 um.
     - floorplan check in CI: aspect, channel widths, orientations, pin sides (runs in CI on the partition; passes on the top's placement)
   * - DR14
     - When the report and the message of one exchange travel by different routes, a report is differenced with the timestamps of an earlier exchange.
     - high
     - Message and report registers carry the exchange number, t4 and its phase are held per peer, and differencing starts only when both parts of one exchange are present.
     - top bench, run test=exchange, cases report before message, message before report, and a report of exchange e against a held message of e - 1 (passes)
   * - DR15
     - t4 included the interpolator's own steering delay, so a ``srv_mu`` of half a sample moved t4 by 1.017 ns.
     - high
     - t4 subtracts ``srv_mu`` x T_sample, with the value taken when the window was commanded.
     - top bench, run test=exchange, case ``srv_mu`` of half a sample (passes)
   * - DR16
     - A window cut by an rx reset or a stopped ``rx_clk`` still produced a normal report, or never ended.
     - high
     - The window is aborted. Correlator and window state are cleared, arm is lowered, a one-beat aborted report releases ``win_busy``, and no measurement is sent.
     - partition bench, run test=abort, cases rx reset in window and ``rx_clk`` stopped in window (passes); top bench, run test=resets, case rx reset in window (passes)
   * - DR17
     - An rx reset cleared crossing state asynchronously while ``clk_core`` logic ran, or cleared the write pointer first so that the core read stale entries.
     - high
     - The core side sees the rx reset through a synchronizer, stops reading, and only then clears both pointers, its own synchronously.
     - partition bench, run test=resets, cases rx reset in mid-traffic and in each cycle of a FIFO write (passes)
   * - DR18
     - A configuration apply could not wake a gated partition, so register sets were mixed or lost.
     - high
     - ``cfg_pending``, synchronized into the scheduler, holds the gate open until the apply is acknowledged. Writes while pending are refused with a sticky status bit, and the host leaves 64 ring cycles between an apply and the next write.
     - top bench, run test=gating, case apply to a gated partition (passes); partition bench, run test=ring, case write and apply while pending (passes)
   * - DR19
     - The phase loop could lock half a turn away from the true phase.
     - high
     - A per-peer half-turn choice is set over the ring, and phase corrections are held off until it is set.
     - top bench, run test=phase, cases ``half_turn_set`` clear holds phase corrections, and each half-turn choice (passes)
