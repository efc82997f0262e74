Design review
=============

Before design work the implementation plan was reviewed by reviewers who had
no part in it and who had only the requirements statement and the plan. They
worked concrete cases through it and reported each fault with a case that
fails. DR1 to DR13 come from that review. DR14 to DR19 come from a second
review of the detailed interface, resets and configuration, held the same
way. DR20 to DR33 come from a third, of the floorplan at the outline, the
power grid with its feed model and the clock trunk, given with only the
requirements and those sections of the plan. A high finding gives a wrong result, a lost transfer or a hang in normal
use, a medium one fails at a limit or breaks a budget, and a low one matters
only if a parameter moves. Each covering test says whether it passes, fails or has not run yet.
For DR1 to DR13 the section Tests behind DR1 to DR13 names every bench case
and check in full and says what each leaves out.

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
     - top bench, run test=exchange, case ``exchange R1``, symbols at known times for several rx phases, t4 within one core cycle plus the fraction error (passes). Every top run also checks t4 against its formula in each identified window (passes).
   * - DR2
     - The sample FIFO stays full across a closed gate, and its old samples enter the next window as if they were new.
     - high
     - Samples carry the synchronized arm level as a tag and untagged ones are discarded. The gate opens 32 cycles before the command, and drops are counted only inside windows.
     - partition bench, run test=stale, ``clk_core`` stopped for 131,072 rx cycles with the FIFO full, then a window against the model (passes). Top bench, run test=workload, dropped samples with gating active (passes, 0). Gate lead check ``tests/cases/top/tte_top_gate_lead_tb.sv`` over all eight top runs, every window command at least 32 cycles after its partition's gate opened (passes over 907 commands at commits 579984e and 02559e1, and a required lead of 41 fails in run ``test=gating`` at leads of 40). ``make ci`` runs it.
   * - DR3
     - A timestamp beat has no room for the peer's carrier phase, so the phase loop sees only the one-way phase.
     - high
     - A peer message is a header beat (peer, exchange, phase, magnitude) and a t2/t3 beat. Phases are held per peer, and this unit sends its own phase in its measurement.
     - top bench, run test=phase, case ``phase R3``, a known path phase cancels in the phase difference (passes)
   * - DR4
     - 16/17 ns is 61,680.94 units of 2^-16 ns, so a step of 61,681 per cycle gains 0.95 us per second between loads.
     - medium
     - The counter adds 61,680 each cycle and 1 more on 16 of every 17 cycles. The sample period is applied with fractional bits.
     - top bench, run test=tod, cases ``tod R4``, the t4 step over 1,700 cycles, a repeated load and the carry from bit 39 into bit 40 (pass). Every top run holds each identified window's t4 to the counter's model, which the top model vectors check (passes).
   * - DR5
     - With a lag count other than 16, some words of an event keep the lags of the event written 16 windows earlier.
     - low
     - Unused words are written zero, and above 16 lags the 16 kept words are clamped inside the lag range.
     - partly covered. The lag count is 8, and every top run checks that words 8 to 15 of each identified event read zero (passes). The clamp above 16 lags is not tested.
   * - DR6
     - A gate that closes during a handshake freezes or loses the transfer, for example the msg gate closing with ``msg_in_ready`` at 1, or a steering pulse sent to a gated partition.
     - high
     - Valid and ready at gate boundaries come from always-on registers and are forced inactive while the gate is closed or closing. Enables include pending requests, the msg gate opens on ``msg_in_valid``, and ``srv_mu`` is a level held per peer.
     - partly covered. Top bench, run test=gating, cases ``gating R6``, transfers after idle gaps and under back-pressure, none lost (pass). The gate lead check fails a window command offered while its partition's gate is closed (passes, in ``make ci``). No check observes the other boundary valids and readies.
   * - DR7
     - An rx or ring reset alone does not reach the logic behind a closed gate, which keeps old pointers and reads stale entries when the gate opens.
     - high
     - Every domain reset, synchronized into the scheduler, holds open the gates behind which its crossings sit, for the reset and 16 cycles after.
     - top bench, run test=gating, cases ``gating R7``, rx reset alone and ring reset alone between windows, when the gate is closed by the schedule (pass)
   * - DR8
     - With an ``rx_clk`` that never runs, a write pointer with synchronous reset keeps its power-up value and the core reads phantom samples.
     - high
     - Crossing state and reset synchronizers use asynchronous-reset flops outside the chains, out-of-reset flags cross before any transfer, and the heartbeat marks a dead chain.
     - partition bench, run test=abort, cases ``abort/r8_...`` (pass). Top bench, run test=resets, a chain whose clock never runs and cases ``resets R8`` (pass). Four-state reset check, all resets together with every clock running (passes, 10 of 10 control outputs known, on the release run t17).
   * - DR9
     - A ready register with synchronous reset stays 1 for the edge at which reset asserts, so a transfer is taken into logic that is being reset.
     - medium
     - Every port valid and ready is gated by its domain's raw reset.
     - partly covered. Partition bench, run test=resets, cases ``resets/r9_...`` (pass). Top bench, run test=resets, cases ``resets R9`` (pass). Both benches check every port valid and ready during reset in every run.
   * - DR10
     - After a core reset alone the time of day restarts near zero, and a difference against peer stamps in true time wraps the 48-bit correction.
     - high
     - A time-valid bit and an epoch that advances on each load. Exchanges across epochs are skipped, a core reset clears every held part, and the correction and integrators saturate.
     - top bench, runs test=exchange and test=tod, cases ``exchange R10`` and ``tod R10`` and the time-valid cases (pass)
   * - DR11
     - The message port budget had no reference. Read at the clock pin, 376 ps leaves -104 ps at the planned latency.
     - high
     - The msg, ring, tod and corr budgets count from the mean clock arrival at the port registers.
     - partly covered, passes. Both top SDC files count these budgets from the mean arrival, and the early check in CI holds their values. Only sign-off's whole timing run judges the reference. On the release run t17, as on t16, the routed top meets setup (+9.7 ps at SS) and hold (+4.0 ps at FF, +7.8 ps at SS), and flat timing across both levels passes.
   * - DR12
     - Held literally at FF, where the tree is about 285 ps, the 545 ps reference leaves about 22 ps for the east inputs.
     - medium
     - None. 545 ps is the SS latency of the clock that both ends share, so the reference follows the port registers' mean arrival at every corner, and the project's latency script holds that mean to 545 +/- 25 ps at SS.
     - covered; the port registers pass and the same report's insertion and skew fail. Clock report ``scripts/clock_report.tcl`` on the routed top (release run t17, as t16): every timing-interface port register at 544.2 to 551.6 ps against 520 to 570 ps (passes); insertion up to 696.6 ps against 595 ps and skew across all sinks 189.4 ps against 100 ps (fail, in ``tb/pending`` after three attempts).
   * - DR13
     - The first floorplan, 230 x 300 um, is 1.304:1, and 75 um east of the strips cannot hold the buffer columns, channels and logic.
     - medium
     - Strips 2 um apart, the west buffer column mirrored so both pin edges face the collector channel, timestamp buffers above the columns, cell areas at least 14 um wide. The specification widens the region east of the strips to 100 um for the timestamp row, a core of 255 x 270 um.
     - partly covered, passes. Floorplan check ``scripts/check_floorplan.py`` on the placed top in CI (``make ci``, step ``ci-top-placed``, 20 checks): aspect ratio 1.097 against 1.3, the correlation buffers' orientation, pin sides and layers, the west buffer column, channel widths of 0.540 um against at most 12 um and no cell between the strips; a copy with one rx pin past its buffer must fail, and does. The 14 um minimum width of cell areas and the place of the timestamp buffers are not checked, and the check is not run on the routed top.
   * - DR14
     - When the report and the message of one exchange travel by different routes, a report is differenced with the timestamps of an earlier exchange.
     - high
     - Message and report registers carry the exchange number, t4 and its phase are held per peer, and differencing starts only when both parts of one exchange are present.
     - top bench, run test=exchange, cases report before message, message before report, and a report of exchange e against a held message of e - 1 (passes)
   * - DR15
     - t4 included the interpolator's own steering delay, so a ``srv_mu`` of half a sample moved t4 by 1.017 ns.
     - high
     - t4 subtracts ``srv_mu`` x T_sample, with the value taken when the window was commanded.
     - top bench, run test=exchange, case ``exchange S2: srv_mu of half a sample does not move t4`` (passes)
   * - DR16
     - A window cut by an rx reset or a stopped ``rx_clk`` still produced a normal report, or never ended.
     - high
     - The window is aborted. Correlator and window state are cleared, arm is lowered, a one-beat aborted report releases ``win_busy``, and no measurement is sent.
     - partition bench, run test=abort, cases ``abort/rx_reset_mid_window`` and ``abort/rx_clock_stopped_mid_window`` (pass); top bench, run test=resets, case ``resets: rx_rst_n_1 alone in mid-window, the window is abandoned and chain 2 runs on`` (passes)
   * - DR17
     - An rx reset cleared crossing state asynchronously while ``clk_core`` logic ran, or cleared the write pointer first so that the core read stale entries.
     - high
     - The core side sees the rx reset through a synchronizer, stops reading, and only then clears both pointers, its own synchronously.
     - partition bench, run test=resets, cases ``resets/rx_alone_mid_window`` and ``resets/rx_reset_swept_across_window_start``, an rx reset at a random phase of each of the first 14 rx cycles after a command (pass). No case places the reset in every cycle of a FIFO write.
   * - DR18
     - A configuration apply could not wake a gated partition, so register sets were mixed or lost.
     - high
     - ``cfg_pending``, synchronized into the scheduler, holds the gate open until the apply is acknowledged. Writes while pending are refused with a sticky status bit, and the host leaves 64 ring cycles between an apply and the next write.
     - top bench, run test=gating, case ``gating S5: apply to a closed partition is taken, the next window uses the new table whole`` (passes); partition bench, run test=ring, case ``ring/pending_held_and_writes_refused`` (passes)
   * - DR19
     - The phase loop could lock half a turn away from the true phase.
     - high
     - A per-peer half-turn choice is set over the ring, and phase corrections are held off until it is set.
     - top bench, run test=phase, cases ``half_turn_set`` clear holds phase corrections, and each half-turn choice (passes)
   * - DR20
     - The plan gave the SRAMs no path from their M4 supply pins to M7: it put the M5 and M6 straps only under the top's cells, and M5 and M7 both run vertically.
     - high (documentation)
     - The grid already lays M5 and M6 straps over the whole core except the partitions, so they cross every SRAM and meet the M7 straps above it. The plan now says so and budgets the SRAM path at 1.7 mV.
     - ``flow/top/pdn.tcl`` check_power_grid on both rails (passes, run t07); sign-off grid and ir (pass, runs t09b and t10)
   * - DR21
     - The skew budget ignores OCV: late launch at 580 ps against early capture at 510 ps gives 116 ps with 5% derates on the unshared 490 ps.
     - high
     - None to the plan: the requirements' skew target is the spread of insertion delays at SS, which the clock report measures on the late arrivals; OCV between a launch and a capture register is carried by the derated setup and hold checks of sign-off, not by the skew figure. The clock report states this.
     - ``scripts/clock_report.tcl`` skew at most 100 ps (fails, run t10: 144.8 ps); sign-off slack at SS, TT and FF (fails, run t10: setup -28.1 ps, hold -5.1 ps at FF)
   * - DR22
     - Padding at the start of the partition branch moves all eight partitions together, and their taps differ by about 130 um, so the gates could arrive 80 to 100 ps apart.
     - medium
     - None needed: each quarter buffer of the spine stands between its two gates, and the gates' clocks arrived within 11.3 ps of each other (159.9 to 171.2 ps at SS) on the tree stage.
     - tree stage log ``4_cts`` (run t10)
   * - DR23
     - The gate enable budget used a gate arrival of 270 ps and a common point at the spine tap, where the enable registers hang on the always-on root.
     - medium (documentation)
     - The budget is recomputed with the measured gate arrivals and OCV on both clock paths after the root buffer: 281 ps left for the top regions' gates, 370 ps for the partitions'.
     - sign-off slack, gating checks at SS and FF (no gating check fails, run t10; the slack check fails on other paths)
   * - DR24
     - A copy of a small leaf buffer driving an SRAM's 25 fF clock pin gives about 66 ps of slew at TT, over the 60 ps limit, and clocks the SRAM about 25 ps after its region.
     - medium
     - Each SRAM clock pin is driven by a BUFx12 of its own beside the pin, fed from the input net of the nearest leaf of its region.
     - sign-off clocks slew at TT (no SRAM pin among the 6 over, run t10); clock report, SRAM pins 555.3 to 615.6 ps (two over 595 ps, run t10)
   * - DR25
     - The mesh spreading estimate is the mean of a bump's share. A resistor model gives 3.8 to 4.8 mV at the corners without a bump of their own rail, and 6.4 mV with the array shifted by half a pitch.
     - medium
     - The mesh allowance is raised to 6.5 mV from the margin, and the total stays within 10.5 mV.
     - sign-off ir on both rails (passes, runs t09b and t10)
   * - DR26
     - The rx buffer column, 2.376 um wide between the die edge and the partitions, has no planned supply path, and with one M7 strap of each rail every 10.8 um one rail could float.
     - medium (documentation)
     - The column holds an M5 pair, the M6 straps cross it and its halo, and the first VDD and VSS M7 straps stand in the halo and the strip's edge. The plan now states it.
     - ``flow/top/pdn.tcl`` check_power_grid and the unconnected supply check (passes, run t07)
   * - DR27
     - The utilization counted the rx column's rows, which only the 280 buffers may use, so the other cells started at 55.0%.
     - medium
     - The column's rows and cells are left out of the utilization in the floorplan and in ``scripts/utilization.py``, and the collector channel widens to 17.712 um: the die is 318.384 x 349.38 um (111,237 um2).
     - ``make check-utilization`` (passes, run t10)
   * - DR28
     - The timestamp buffers' reads appear in no gate enable, so a read by the differencing unit while the ``msg`` gate is closed would return stale data.
     - medium (documentation)
     - The RTL's ``msg`` enable includes the ``servo`` enable, which holds while an exchange waits for its read. The gate table now gives the RTL's terms.
     - top bench, every run with gating active (passes)
   * - DR29
     - At FF the padded branches (mostly cells) shrink more than the partition branch (mostly wire), about 48 ps of skew, and the always-on registers feeding the partitions then need about 86 ps of minimum data delay.
     - medium
     - Hold is repaired at all three corners on the global route, after the branches are balanced again on it. The repair on extracted wires after routing is off (three attempts failed).
     - sign-off hold at FF (fails, run t10: -5.1 ps on 3 endpoints); clock report at FF in the hand-off views (not built on t10)
   * - DR30
     - The collector channel has no routing budget for the timestamp buffers' 256-bit buses, which need 256 of its 308 M5 tracks beside the lower buffer.
     - medium
     - The channel widened to 17.712 um (DR27), and M5 and M7 over the timestamp buffers carry the buses south. Judged at global route.
     - global route overflow (none, runs t07, t09, t10)
   * - DR31
     - ``rx_rst_n_k`` reaches the top's synchronizer in the channel only through the 0.54 um gaps between strips, about 260 um with no row for a repeater.
     - medium
     - None to the plan: the RTL is frozen and the net is an asynchronous reset, bounded by one core period. Its slew is held to the limit by sign-off.
     - sign-off electrical slew on the ``rx_rst_n_k`` nets (the 24 pins over on run t10 include no synchronizer or partition pin of these nets; the row is not traced net by net)
   * - DR32
     - The strips' origins are 0.016 um off the top's M6 tracks.
     - low
     - None needed: the partition's signal pins are on M4, whose tracks the 2.16 um pitch keeps aligned, and its M6 pins are supply straps joined by via arrays.
     - sign-off routing (passes, runs t09b and t10)
   * - DR33
     - Row height, layer directions, the number of trunk branches, two widths, the halos between macros, the place of the top regions' gates, the M7 current and the gated handshakes were misstated.
     - low (documentation)
     - Corrected in the specification.
     - none, a documentation fix


Tests behind DR1 to DR13
------------------------

The top bench is ``tb/tte_top_tb.sv`` and the partition bench is
``tb/tte_peer_tb.sv``. A run is named by its plusarg, as listed in the bench
runs of ``design.json`` for the top and of ``designs/tte_peer.json`` for the
partition, and you start one with that plusarg, for example
``+test=exchange``. Cases are named below as the bench prints them. The top
bench tags a case with the finding it covers, R1 for DR1 up to R13 for DR13,
and S1 to S6 for DR14 to DR19. Every partition run passes, and all eleven top
runs pass under ``signoff run signoff/tte_top.toml --only
lock,design,bench,coverage,mutants`` on the RTL of commit 22f9f5a, with 99.3%
of lines, 98.0% of branches, and 29 of 30 mutants and 20 of 20 control
mutants caught (``runs/bench_issue30.txt``). The run records
``runs/bench_reduced_clock.txt``, ``runs/bench_ring_timing.txt`` and
``runs/bench_survivor92.txt`` give the runs that added ``test=reduced_clock``,
the ring timing and ``test=rx_clock_stop``.
The bench places each rx edge at a time from its function ``now_ps()``. A
product such as ``$realtime * 1000.0`` is evaluated from whole nanoseconds and
can put an edge up to 612 ps late, which made ``test=exchange`` and
``test=tod`` fail with no fault in the RTL.

Mutant survivors
   ``signoff run signoff/tte_peer.toml --only mutants`` catches 30 of 30
   mutants and 19 of 20 control mutants, and ``signoff run signoff/tte_top.toml
   --only mutants`` catches 29 of 30 and 20 of 20 since run
   ``test=rx_clock_stop`` (19 of 20 before it). The partition's release
   sign-off on run p10 drew another partition set, which catches 29 of 30:
   ``u_peak.reduce_valid`` held at 1 survives. Three of the five survivors
   are proved equivalent by ``formal/prove_mutant.py``, which first searches
   for a difference with a trace and then proves that the mutated block's
   outputs equal the original's in every cycle. Each proof starts with every
   register at zero, holds the blocks that drive the mutated one, and takes
   every other input as free, with scan held off as at sign-off. They are the
   reset value of ``tte_peak``'s ``issue_valid`` in the partition
   (``formal/mutants/peak_issue_valid.toml``), ``reduce_valid`` held at 1 in
   the same block (``formal/mutants/peak_reduce_valid.toml``, with the one
   read of the register taken as 1, since it is assigned on two lines), and
   bit 41 of partition 5's
   aborted report beat at the top (``formal/mutants/report_abort_bit41.toml``),
   which reaches only the collector's beat register and so neither the
   correlation buffer nor the differencing unit. The same script finds a trace
   for each bad mutation in ``tests/cases/peer/peak_element_start.toml``,
   ``tests/cases/top/report_abort_flag.toml`` and
   ``tests/cases/top/diff_summary_always.toml``. Stage 1 of ``u_peer_6``'s
   rx reset synchronizer in its sample FIFO stuck at 1 is caught by run
   ``test=reduced_clock``. At the specified 941 ps a 40 ns rx reset also
   stops the heartbeat for more than 32 cycles, so the window is abandoned
   anyway. With ``clk_core`` at 2.5 ns the reset and the chain's restart end
   inside that limit, so only the reset itself can abandon the window, and the
   mutant lets the window run on and report. Stage 2 of ``u_peer_0``'s core
   reset synchronizer stuck at 1 is caught by run ``test=rx_clock_stop``. It
   releases partition 0's functional registers on the first core edge after
   ``core_rst_n`` rises instead of the third, so the FIFO's clear ends two
   core cycles early. An ``rx_clk`` edge in those two cycles moves only the
   mutant's write-side reset synchronizer on. If ``rx_clk`` then stops until
   after the first command, neither FIFO takes a sample in the lead, and when
   it restarts the mutant's write side opens one edge early and takes the
   window's first tagged sample, which the design refuses without a gap. The
   window then starts one sample early. A bounded search on the partition's
   front (``formal/mutants/core_reset_stage2.toml``) found this trace after an
   earlier proof of equivalence had stayed undecided
   (``runs/formal_core_reset.txt``). The run drives the case at a 2.0 ns core
   clock, since at 941 ps the apply after a core reset and the 40-cycle lead
   put the command past the 64-cycle dead-chain limit of the stopped chain
   (``runs/bench_survivor92.txt``). The same miter with the command sent one
   cycle into its lead (``tests/cases/peer/core_reset_short_lead.toml``)
   shows a difference in the window's first sample, as it must, and
   ``make check-mutant-proofs`` runs that case.

.. list-table:: Coverage of each finding
   :header-rows: 1
   :widths: 8 16 76

   * - id
     - coverage
     - state
   * - DR1
     - covered
     - Passes over 15 seeds. A latency of 6 in place of 5 fails the case.
   * - DR2
     - covered
     - Passes. The gate lead check passes with a least lead of 40 cycles and runs in ``make ci``.
   * - DR3
     - covered
     - Passes.
   * - DR4
     - covered
     - Passes, including the carry from bit 39 into bit 40. The counter is also checked through t4 in every top run.
   * - DR5
     - partly
     - Zero fill passes. The clamp above 16 lags is not tested.
   * - DR6
     - partly
     - Passes, without the planned assertion. Only ``win_valid_k`` is checked against its gate.
   * - DR7
     - covered
     - Passes, with the gate's state inferred from the schedule.
   * - DR8
     - covered
     - Passes. The four-state check passes on the release run t17.
   * - DR9
     - partly
     - Passes. Not every beat of every port is reset.
   * - DR10
     - covered
     - Passes.
   * - DR11
     - partly
     - Passes. Constraints written and held to their values in CI. Sign-off timing of the routed top meets setup and hold on the release run t17.
   * - DR12
     - covered
     - Port registers pass (544.2 to 551.6 ps). The same report's insertion (696.6 ps) and skew across all sinks (189.4 ps) fail and stand in ``tb/pending`` (release run t17).
   * - DR13
     - partly
     - Passes in CI on the placed top (20 checks), channel widths included. The 14 um rule and the timestamp buffers' place are not checked.

DR1
   Top bench, run ``test=exchange``, case ``exchange R1: symbol at a known
   time gives t4 within one core cycle plus the fraction error``. The case
   places twelve reference symbols at known times on peers 0 to 3, spread
   over at least three quarters of the core period, and requires each t4 to
   lie within one core cycle plus the interpolator's fraction error of the
   symbol's time of day. The case passes. Over 15 seeds (210 checks), t4's
   error less the fraction error runs from -0.832 to +0.159 core cycles with
   a mean of -0.343. That spread is one cycle wide, as the Latten-TTE
   interface, section Ring registers, gives for a ``cross_latency`` of 5, and
   the largest error, 1.473 core cycles, lies inside its allowance. With a
   latency of 6 the exchange run fails (-1.56 against 1.10), so the case
   catches a wrong latency. The bias of 0.34 cycle is constant, and it cancels
   in the two-way difference when both ends use this crossing. Apart from
   this case, every window that a top run identifies
   has its t4 checked to the unit against T_cmd plus the specification's
   correction, for a command cycle on the peer's slot grid. The partition
   bench checks each window's first-sample count against the capture edge of
   its first sample in runs ``test=vectors``, ``test=abort`` and
   ``test=stale``.

DR2
   Partition bench, run ``test=stale``. Case
   ``stale/core_stopped_with_fifo_full`` stops ``clk_core`` at the
   partition's pin, as a closed gate does, for 131,072 rx cycles (about
   267 us, twice the span of a 16-bit sample index) while random samples fill
   the FIFO. Case ``stale/window_after_restart_matches_model`` then requires
   the next window to match the model exactly. Cases
   ``stale/core_stopped_inside_window_sets_gap``,
   ``stale/window_after_gap_is_clean`` and
   ``stale/second_stop_then_gated_window`` cover a stop inside a window and a
   second stop. The run passes. It does not span 10 ms of sample time, which
   the fix does not need, because the tag and not a sample index decides. In
   the top bench, run ``test=workload``, case ``workload: every window
   reproduced from consecutive samples (no sample dropped with gating
   active)`` finds every window's correlation words in a run of consecutive
   samples and prints 0 dropped samples (passes). The gate lead check
   ``tests/cases/top/tte_top_gate_lead_tb.sv`` (``make check-gate-lead``, in
   CI) runs the top bench unchanged inside a wrapper that reads each
   partition's ``clk_core`` and ``win_valid`` pins, because the sign-off bench
   may not look inside the design. Over the eight top runs it sees 907 window
   commands, each taken at least 32 cycles after its gate opened (passes), and
   in run ``test=gating`` a required lead of 41 cycles fails it at leads of 40.
   Its self-test
   ``tests/cases/top/gate_lead_short_tb.sv`` requires it to fail leads of 31
   and 5 cycles and a command while the gate is closed.

DR3
   Top bench, run ``test=phase``, case ``phase R3: a known path phase cancels
   in the phase difference``. Peer 4's messages carry path phases of 0.10,
   0.47 and 0.85 turn plus a fixed quarter turn of the peer's own. The
   steering that the phase loop gives may move by at most 256 units of 2^-16
   sample across the three, and each following window must run with the steering that the
   bench's model expects. Every correction word is compared with the model,
   and the phase in each identified measurement with the bench's datapath
   model, which covers the phase that this unit sends. The run passes.

DR4
   Top bench, run ``test=tod``, cases ``tod R4: 17 x 100 cycles add exactly
   1,700 x 61,680 + 1,600 units`` and ``tod R4: the same time loaded again
   1,700 cycles later repeats t4 exactly``. The time of day is not visible at
   a port, so both cases compare the t4 of two windows 1,700 core cycles apart
   on an rx clock of exactly 786 periods in that time. In the first case t4
   advances by exactly 104,857,600 units, the two windows start 786 samples
   apart and both fractions are 13,101. The second case gives the same t4
   twice. Case ``tod R4: the count carries from bit 39 into bit 40`` checks
   t4 just after a carry into bit 40. These cases pass. The counter is also
   checked in every top run, because each identified window's t4 must
   equal, to the unit, the bench's time-of-day model (61,680 a cycle and a
   carry on 16 of every 17) at a command cycle plus the correction. Case
   ``bench top datapath arithmetic against tests/cases/top vectors`` compares
   that model with vectors generated from ``model/top_model.py``, among them 17 and
   1,700 cycles after a load.

DR5
   The design's lag count is 8, so this finding applies. Every window that a
   top run identifies has its 16 correlation words read over the message
   port, and words 8 to 15 must read zero, which passes in every run.
   The clamp above 16 lags is not tested, because the benches run the design
   at its own lag count and sign-off allows no parameter override.

DR6
   Top bench, run ``test=gating``, which passes. Its cases are:

   * ``gating R6: read requests after idle gaps of 0 to 40 cycles, each answered with the right word``
   * ``gating R6: header, 200 idle cycles, then the t2/t3 beat``
   * ``gating R6: measurement held by msg_out_ready low for 400 cycles``
   * ``gating R6: message completing an exchange after 600 idle cycles (servo gate)``
   * ``gating R6: read-outs at every cycle offset after a measurement (corr gate closing)``, which starts the read-outs every third cycle from 0 to 21 cycles after the measurement
   * ``gating: peer 7 steered to srv_mu 8888 and 2222, its windows against the model``, for the steering level

   Each case passes when no beat, word or correction is lost or wrong. The
   assertion of the plan, that no transfer completes into a closed region, was
   not written, because a bench may not look inside the design and the RTL
   holds no such assertion. Whether a gate was closed when a transfer came is
   inferred from the idle time and not observed, and a transfer taken by a
   closed region is seen only if it loses or changes data. The gate lead check
   observes each partition gate and fails a window command offered while it
   is closed.

DR7
   Top bench, run ``test=gating``, cases ``gating R7: rx reset alone while
   gate peer_6 is closed, next window without stale samples`` and ``gating
   R7: ring reset alone while the partition gates are closed``. The first
   pulses ``rx_rst_n_6`` for 40 ns, 300 cycles after peer 6's last
   measurement, and requires the next window to come from consecutive samples
   and give a correction. The second pulses ``ring_rst_n``, reads the reset
   values of a partition register and a top register, and requires exchanges
   to go on before and after the host configures again. Both pass. As for
   DR6, the gates' state is inferred from the schedule. Run ``test=resets``
   also applies each reset alone in mid-window, in cases ``resets: core_rst_n
   alone in mid-window with a message held``, ``resets: ring_rst_n alone with
   frames in flight and windows running`` and ``resets: rx_rst_n_1 alone in
   mid-window, the window is abandoned and chain 2 runs on``, which pass.

DR8
   Partition bench, run ``test=abort``, which passes. Case
   ``abort/r8_rx_clock_never_running`` keeps ``rx_clk`` stopped from power-up
   and requires no report, no heartbeat toggle, and ``win_busy`` and
   ``rpt_valid`` low for 2,000 core cycles. Case
   ``abort/r8_window_on_a_dead_chain_takes_no_phantom_sample`` requires a
   window on that chain to be aborted, or to wait and then match the model
   once the clock starts. Case ``abort/r8_rx_clock_started_under_reset``
   starts the clock under reset and requires the next window to match the
   vectors. Run ``test=resets`` adds ``resets/rx_alone_with_rx_clock_stopped``.
   In the top bench, run ``test=resets``, chain 5's clock never runs and no
   measurement may come from it, and cases ``resets R8: chain 2 stopped,
   reset, restarted, and released`` and ``resets R8: chain 2 stopped in
   mid-window, the window is abandoned`` pass. Run ``test=gating`` holds
   the scheduler's dead-chain limit of 64 cycles in case ``gating: chain 7
   silent for about 46 cycles when its command is due is alive, and its window
   runs``, which passes and fails on a copy of the RTL with the limit at 32
   (``runs/bench_reduced_clock.txt``). The four-state reset check (``scripts/reset_xcheck.sh``, described
   in Project checks) starts both levels with every register at X and
   passes, but it runs every clock and releases every reset together, so it
   does not cover a dead chain. The benches simulate RTL from the simulator's
   start values, so a random power-up pointer is exercised only by sign-off's
   netlist runs, which start from random states and have no recorded result
   yet.

DR9
   Both benches check at every clock edge that the port valids and readies
   are 0 while their domain's reset is low. At the top these are
   ``msg_in_ready``, ``msg_out_valid`` and ``corr_out_valid`` under
   ``core_rst_n`` and ``ring_out_valid`` under ``ring_rst_n``, and in the
   partition ``rpt_valid``, ``win_busy`` and ``ring_out_valid``. In the top
   bench's run ``test=resets``, case ``resets R9: core reset while a read
   request waits on msg_in and while msg_out is held`` asserts the reset at
   three points after a read request is offered, the last with
   ``msg_out_ready`` low, and requires at most one answer and the beat to be
   taken after the reset. Case ``resets R9: ring reset at each byte of a
   frame, nothing partial leaves the ring`` cuts a frame at each byte, and
   case ``resets: tod_in_strobe in the cycle reset asserts and in the first
   cycle after it is ignored`` covers the time input. In the five cases
   ``resets: 40 ns pulse of ... at a random point``, a core reset can drop a
   correlation read request taken just before it. The bench, as the host,
   then repeats the request, as the specification says. These cases and the
   run pass. In the partition bench's run
   ``test=resets``, which passes, cases
   ``resets/r9_no_report_beat_at_core_reset``,
   ``resets/r9_no_window_taken_at_core_reset`` and
   ``resets/r9_no_ring_byte_at_ring_reset`` assert the reset 0.1 ns before the
   edge that would take the transfer, and case
   ``resets/rx_reset_swept_across_window_start`` asserts ``rx_rst_n`` at 14
   random points while samples arrive. Coverage is partial, because the
   report and window ports are reset at one point of a transfer each and not
   at every beat of a report.

DR10
   Top bench, run ``test=exchange``, cases ``exchange R10: tod_in_strobe
   between message and window command skips the exchange``, ``exchange R10:
   correction saturates instead of wrapping`` (both limits of the correction
   word) and ``exchange R10: core reset alone in mid-traffic, exchanges
   skipped until the time is loaded``. Run ``test=tod``, cases ``tod R10: time
   loaded between a window command and its summary, the exchange is not
   differenced``, ``tod: report before a load and its message after it are
   not differenced``, ``tod: time-valid cleared by core reset, a strobe in
   reset or in the first cycles after it ignored`` and ``tod: a load sets
   time-valid and exchanges are differenced again``. These cases and both
   runs pass. The integrators' saturation is
   checked only through the correction words, which the bench compares with
   its model after every update.

DR11
   Both SDC files of the top, ``flow/sdc/tte_top.func.sdc`` and
   ``flow/sdc/tte_top.shift.sdc``, give the msg, tod and corr delays against
   ``at_mean_arrival clk_core`` and the ring delays against
   ``at_mean_arrival ring_clk``. The top's limits give these budgets without a
   pin reference, so sign-off counts them from the mean arrival at the port
   registers. The early check in CI (``signoff run signoff/tte_top.toml
   --early`` on the synthesized top) holds the delays to their values in both
   modes, but it does not judge what a delay counts from. Only the whole
   sign-off run does. On the release run t17, as on t16, sign-off timing of
   the routed top meets setup by 9.7 ps at SS and hold by 4.0 ps at FF, 11.2
   ps at TT and 7.8 ps at SS, in both modes, and the port registers' skew
   passes. Earlier, run t05 failed setup by 10.0 ps and hold by 14.6 ps, and
   run t06 failed hold by 10.9 ps at SS and 8.6 ps at FF.

DR12
   The clock report ``scripts/clock_report.tcl`` checks the earliest and the
   latest ``clk_core`` arrival at the timing interface's port registers
   against 545 +/- 25 ps at SS, together with insertion delay and skew. On
   the routed top of the release run t17 it gives the figures below, each
   equal to t16's. The port registers pass, so the reference of the budgets
   holds, but the same report's insertion and skew fail, and that miss stands
   in ``tb/pending`` after three attempts. Sign-off timing of the routed top
   is given for DR11.

   .. list-table:: Clock arrival on the routed top, release run t17
      :header-rows: 1
      :widths: 40 30 30

      * - sinks
        - result
        - limit
      * - port registers, earliest and latest
        - 544.2 and 551.6 ps (pass)
        - 520 to 570 ps
      * - partitions
        - 536.8 to 602.2 ps
        -
      * - SRAM clock pins
        - 532.3 to 574.8 ps
        - 595 ps
      * - every sink
        - latest 696.6 ps, 356 over (fail)
        - 595 ps
      * - skew across all sinks
        - 189.4 ps (fail)
        - 100 ps

DR13
   The floorplan check ``scripts/check_floorplan.py`` holds the outline's
   aspect ratio to 1.3, every pin to its edge and layer, the correlation
   buffer column to MY with its pin edges facing the channel, the strips to
   the west edge, the rx ports beside their strips, the west buffer column
   (each rx port drives one buffer there, which drives its partition pin),
   the channels between the strips to at most 12 um and free of cells, and
   the scan chains. CI runs it on the partition (step ``ci-flow``) and on the
   top placed for wire length (step ``ci-top-placed``), each with a fault
   that must fail: ``rx_valid`` moved to the east edge of the partition, and
   one rx pin of the top taken past its buffer. On the CI run of commit
   23cd34c the top passed all 20 checks, with an aspect ratio of 1.097 and
   channels of 0.540 um, and both faults failed. It does not check the 14 um
   minimum width of cell areas or where the timestamp buffers sit, and it is
   not run on the routed top.


Specification against the RTL
-----------------------------

A reading of every unit's RTL against the specification and the interface
description found statements that the RTL does not do. Each finding below was
checked in the RTL, and the documents now describe what the RTL does. Three
of them are behaviours that differ from what the plan or an earlier text
asked for, and they stay open (README, Open items), since changing them needs
an RTL change and a new layout.

.. list-table:: Findings of the reading
   :header-rows: 1

   * - finding
     - RTL
     - outcome
   * - The top applies its configuration in a cycle in which no servo update runs, and the servo starts no update while an apply waits.
     - The top copies as soon as the request has crossed. An update takes kp + ki for products 0 to 3 from registers loaded one cycle after the copy and ki for products 4 to 7 from the copies, so one update can mix old and new gains.
     - open. The interface description (Apply) tells the host to apply servo gains while no exchange can complete.
   * - A return register in the top drives ``ring_out``, so a byte leaves ten ring cycles after it enters.
     - ``u_peer_7``'s node drives ``ring_out`` through the top's wiring, and a byte leaves after nine ring cycles.
     - open against the plan's ring entry and return. Documents corrected, and the top bench checks the nine cycles on each frame that it sends with framing checked.
   * - Output beats leave in the order in which their causes arrived.
     - A measurement's job reaches the message port 7 cycles after its summary, a read's 1 cycle after its request, and a read goes first on a tie, so a read taken up to 6 cycles after a summary is answered first.
     - open. The interface description (Messages) gives the order.
   * - The peer gate opens 32 cycles before the command and stays open 2 after it, and the corr gate opens on any ``win_busy_k``.
     - The scheduler's lead is 40 cycles from the slot match and the command comes in the 42nd cycle, the gate stays open 3 cycles after it and while ``rpt_valid_k`` is 1, and the corr gate opens on any ``rpt_valid_k``.
     - documents corrected
   * - The ring reset term holds every gate open.
     - It holds only the ``peer_k`` gates.
     - documents corrected
   * - ``rpt_ready`` comes from an always-on register.
     - It is the collector's ready, forced to 0 by the ``corr`` gate's open flag, and a beat is taken only while the ``peer_k`` gate's open flag is 1.
     - documents corrected
   * - The differencing unit reads the timestamp buffers, a mu is recorded with each command, and parts of one exchange with different epochs are dropped.
     - The buffers are only written. The mu of t4 is ``srv_mu``, held from the command until ``win_busy`` falls. Parts with different epochs are never paired and wait until replaced.
     - documents corrected
   * - A measurement goes out for every summary that is not aborted, and ``msg_in_ready`` is 0 while a read waits to start.
     - A measurement goes out only while time-valid is 1. ``msg_in_ready`` is 0 from the second cycle after a read request is taken until the last beat of its read-out is loaded.
     - documents corrected
   * - The arm level falls after the 79th sample, and the top has a return register in its configuration unit.
     - The arm level falls after the last of the 63 + LAGS samples, and the configuration unit has no return register.
     - documents corrected
