# Latten-TTE

Latten-TTE is the two-way time and phase transfer engine of a distributed radio
unit's baseband SoC. This unit and up to eight peers each send a known
reference symbol in their own slot. Each of eight peer partitions (`tte_peer`,
placed as `u_peer_0` to `u_peer_7`) takes one receive chain's samples on its
forwarded clock, crosses them into the core clock, interpolates them, correlates
them against the reference and reports the correlation peak. The top
(`tte_top`) keeps the correlation and timestamp records in ten SRAMs, matches
each report with the peer's message for the same exchange, differences the four
timestamps, and runs a time-shared PI servo whose correction word leaves on the
east edge. The design is built in ASAP7 for a core clock of 941 ps
(1.0625 GHz), around a gated clock trunk with eleven regional gates.

![Routed top level](runs/tte_top_final.png)

The picture is the routed top of run t16, which t17 rebuilt with every stage
report equal, at its outline (`runs/t07_outline.rst`,
`runs/t10_clock_balance.rst`): an rx buffer column on the west edge, the eight
strips on a 43.2 um pitch, one correlation buffer beside each strip facing a
collector channel, and the timestamp buffers at the north-east corner.
`runs/tte_peer_final.png` shows the routed partition.

**Release 1.0 is commit 23cd34c (tag `v1.0`), and it is the last layout that
has been finished and signed off. Both levels give SIGNOFF PASS and pass the
release bars of sign-off when built by `make signoff` from a clean checkout,
and flat timing passes. The design is not signed off in full: the project's
clock report misses its insertion and skew limits, which stand open in
`tb/pending`.**

**Release 1.0 carries faults 1, 3, 4 and 5 of the top's RTL below. Fault 2
came with the first repair of fault 1 and was never in a release.**

1. **A complete exchange can be lost.** While a peer's matched report and
   message wait for the differencing unit, a newer message or summary of
   the same peer replaces them, and the exchange gets no correction, no
   timestamp buffer write and no servo update.
2. **A held message takes the epoch of the cycle that lets it go**, so a
   message held in the port across a time load is differenced with a
   report whose command came after the load.
3. **A `cross_latency` applied while the servo region is idle reaches t4
   late.** The four registered steps that scale it run on the servo region's
   gated clock, so the first summary after the change, or after a core reset
   and the first configuration, is differenced with the old value.
4. **`msg_in_ready` can rise in the second cycle after a read request**, so
   a second request is taken before the first is answered.
5. **The scheduler uses reset levels that assert asynchronously as data**,
   in `peer_ready`, its hold counters and the D inputs of the gate enable
   registers, without a synchronizer.

**The RTL at commit 22f9f5a mends all five, and the head commit has the same
RTL. It passes the top's function sign-off, and the top bench holds a case of
each fault that fails before its mend (`runs/bench_issue30.txt`). No layout
of it has been signed off yet. The last run of it, t24, a clean
`make -k -j3 signoff` of commit 140f04c, signed the partition off again (p16)
and built the top through `5_4_eco` with every stage report equal to run t21's (setup +4.4 ps, hold -2.5 ps at FF, 0 router violations), and was stopped in `5_5_eco` when its session stopped (`runs/t24_rebuild.txt`). Still to run on the top:
`5_5_eco`, `5_6_reset`, `5_7_clock` and the final stage, the top's sign-off with and without `--release`, the record's layout
figures, `make checks` with flat timing, and `make views`. Until a layout of
this RTL gives SIGNOFF PASS, the layout and sign-off figures below are
release 1.0's, of the RTL with faults 1, 3, 4 and 5.**

- The release run is runs p11 and t17: `make -k -j3 signoff` in a new clone
  with an empty build folder (`runs/t17_clean_rebuild.rst`,
  `runs/t17_run_record.txt`). It began at commit 81b8842 and, after the
  session that ran it stopped, was taken up again from its build folder at
  commit 20c43a6. Its wall time is 25,565 s over the two spans, 20,822 s of
  it the two levels' stage times. At commit 23cd34c every one of the 29 stage
  stamps of both levels equals the run's, so that commit builds the same
  databases; between 81b8842 and 23cd34c no RTL, constraint, stage script or
  sign-off setting changed, only `tb/pending`, the checks' scripts, tests
  and make rules, the rule that writes the stamps, and the documents and
  records.
- Verdicts of the release run:
  - `signoff run signoff/tte_peer.toml`: SIGNOFF PASS, 27 checks (p11).
  - `signoff run signoff/tte_top.toml`: SIGNOFF PASS, 29 checks (t17).
  - `signoff run signoff/tte_peer.toml --release`: SIGNOFF PASS, 27 checks
    (p11, `runs/p11_release.txt`).
  - `signoff run signoff/tte_top.toml --release`: SIGNOFF PASS, 29 checks
    in 2,273 s (t17, `runs/t17_release.txt`); t16 passed the same bars with
    30, the lock check among them.
  - In the clone, which has no lock beside it, the lock check is not
    applicable; `signoff lock` passes in the working checkout.
  - `make checks`: nine checks PASS and the clock report OPEN under its row
    in `tb/pending`.
  - `make views`: every view written and checked (`runs/t17_views.txt`).
- Every sign-off figure of p11 and t17 equals that of p10 and t16, the runs
  in which the databases were first built stage by stage (t13 to t16 for the
  top), and the table below gives them.
- The clock report (`make check-clock`) gives 507.2 to 696.6 ps of
  `clk_core` insertion and 189.4 ps of skew on t16 and again on t17, against
  595 ps and 100 ps. Three attempts (t10, t11, t13) missed these limits, so
  the miss stands in `tb/pending` with its causes, and `make checks` prints
  it as OPEN (Open items).

## Targets and results

Figures at SS with 5% OCV and 3% setup uncertainty, from the routed and
extracted layouts. Top figures rest on the abstract SRAM model and are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 941 ps, WNS >= 0 | partition +14.2 ps; top +9.7 ps (`tod[59]/D`) | p11 and t17, release sign-off |
| hold | >= 0 at every corner | partition +4.4 ps at FF; top +4.0 ps at FF, +11.2 ps at TT, +7.8 ps at SS | p11 and t17, release sign-off |
| flat timing across both levels | setup and hold >= 0, both modes, SS and FF | setup +9.7 ps at SS, hold +4.0 ps at FF, 0 violations (t15: -116.5 ps on the ring reset) | `make check-flat` on t17 with p11 |
| die area goal | partition <= 10,200 um2, top <= 116,000 um2 | partition 10,159.1 um2; top 318.384 x 349.380 um = 111,237 um2 | p11 and t17, release sign-off goals |
| outline aspect ratio | <= 1.3:1 | top 1.097 | t09 (outline unchanged since) |
| starting utilization | 58% partition, 52% top | partition 58.3%; top 52.1% of the rows outside the rx column | `make check-utilization` on p11 and t17 |
| global route overflow | 0 | 0, 689,857 um of wire | t13, the global route under t16, and t17's equals it |
| router violations | 0 | 0; sign-off DRC and routing pass | t16 and t17 detailed route; p11 and t17, release sign-off |
| slew and capacitance | Liberty limits at every corner | no pin over at any corner | p11 and t17, release sign-off |
| clock pin slew | <= 60 ps at TT | release 1.0: no pin over; RTL of 22f9f5a: 63.045 ps at `cmd_mu[12]/CLK`, 2 pins over (miss, before stage `5_7_clock` existed) | t17, release sign-off clocks; a clean `make signoff` of commit 9d37863 |
| clk_core insertion, skew, port registers | <= 595 ps, <= 100 ps, 520 to 570 ps | 507.2 to 696.6 ps, skew 189.4 ps, 356 sinks over 595 ps (miss); port registers 544.2 to 551.6 ps (pass); sign-off's port-register skew passes | `make check-clock` on t17 with p11, as on t16 (`runs/t16_clock_report.txt`); t17, release sign-off clocks |
| regional gate coverage | >= 85% of clk_core flops | 96.3%, every enable straight from its register | `make check-gates` on p11 and t17 |
| report to correction | <= 20 core cycles | 16, `corr_out_valid` in cycle S + 16 with S the cycle in which the summary beat is accepted; 16 to 20 from a message that completes its exchange after the summary | sign-off bench at commit 22f9f5a (top bench, runs test=workload and test=message_park, `runs/bench_issue30.txt`) |
| peer update interval | <= 8 core cycles | 8 | sign-off bench at commit 22f9f5a (top bench, run test=workload, `runs/bench_issue30.txt`) |
| dropped samples | 0 | 0 (partition), 0 (top, gating active) | p11 and t17, release sign-off bench |
| gate lead before a window command | >= 32 core cycles | at least 32 over 1132 commands, and 40 in run test=gating | `make check-gate-lead` at commit ad89fd8 (`runs/bench_issue25.txt`) |
| SLVT share | <= 28% of cells | 0% (SLVT is not used) | `make check-slvt` on p11 and t17 |
| static IR drop | 1.0% partition, 1.5% top, per rail | partition 0.33%; top 1.49% (estimate, abstract SRAM power) | p11 and t17, release sign-off ir |
| workload power | reported | partition 13.1 mW; top 142.3 mW at TT with the eight partitions (estimate, abstract SRAM power) | p11 and t17, release sign-off power |
| coverage | 90% of lines and branches | partition 99.5% / 99.2%; top 99.3% / 98.0% | partition: p11, release sign-off coverage; top: sign-off coverage at commit 22f9f5a (`runs/bench_issue30.txt`) |
| mutants | 26 of 30, 14 of 20 control | partition 29 of 30 and 19 of 20; top 29 of 30 and 20 of 20; three survivors proved equivalent, one caught by run test=reduced_clock and one by run test=rx_clock_stop | partition: p11, release sign-off mutants; top: sign-off mutants at commit 22f9f5a (`runs/bench_issue30.txt`); `make check-mutant-proofs` |
| scan shift | every chain flushes | 4 partition chains, 5,188 bits; 17 top chains, 52,018 bits; 0 misses | `make check-scan` on p11 and t17 |
| reset state | no control output unknown | 10 of 10 known | `make check-xcheck` in t17's run |

The figures are those of the release run, p11 and t17 (commits 81b8842 and
20c43a6, see above), apart from the report-to-correction, peer update,
coverage and mutant rows, which are the repaired RTL's, the outline, the global route, the gate lead
(`make ci`) and the partition's figures in the release bars (p11 at 81b8842).
Each equals the figure that p10 and t16 gave at commit 61246cb, on databases
that were first built stage by stage over runs t13 to t16.

The lag count is 8, the value in the accepted range of 8 to 24 that comes
nearest to the planned partition size. Both levels stay above the size
estimate: the interpolator and correlator take 25,000 of the partition's
cells, and the differencing unit's per-peer records take 22,000 of the top's.
`runs/` holds the run table and the records of the runs behind these figures.
`doc/checks.rst` describes the project's own checks, `doc/implementation.rst`
the flow and the clock trunk, and `doc/integration.rst` the hand-off views.

## RTL freeze

The RTL is frozen. A later change needs a reason from a report, a review
finding or a failing test. The outlines at the specification's starting
utilization, derived in the specification (Floorplan), are:

| level | width (um) | height (um) | area (um2) |
|---|---|---|---|
| `tte_peer` | 238.140 | 42.660 | 10,159.0 |
| `tte_top` | 318.384 | 349.380 | 111,237.0 |

## Open items

None of these is a fault of the `signoff` command, so no row of `tb/pending`
starts with 'tool:'. The file holds two rows: `clock_report`, the project's
own check, which the sign-off command does not read, and
`tte_top:record:cell_area_um2`.

- **The layout of the RTL at commit 22f9f5a.** The partition is unchanged,
  and its rebuilds from a clean checkout give SIGNOFF PASS with every figure
  of release 1.0 (p13 to p16). The top has no signed-off layout.
  - A clean `make signoff` of commit 9d37863 ran every stage of both levels
    as they stood then and ended with SIGNOFF FAIL at the top on five items,
    none of them in `tb/pending`: `clocks:slew/func/TT` and
    `clocks:slew/shift/TT`, 63.045 ps at `cmd_mu[12]/CLK` against 60 ps, 2 of
    11,649 clock pins over; and `record` for the report to correction
    (16 cycles, recorded 17), the synthesised cells (52,171, recorded
    46,308) and the cell area (9,359.8 um2, recorded 8,607).
  - Clock pin slew: stage `5_7_clock` (`flow/scripts/eco_clock_slew.tcl`;
    Implementation, Routing and hand-off) sizes up the driver of any clock
    pin over 54 ps at the typical corner, or puts a repeater halfway along
    the wire of a pin over 60 ps, repairs setup and hold where it changed a
    clock net, and routes the top again. On a copy of run t22's detailed
    route it sized `cmd_mu[12]`'s leaf buffer from BUFx8 to BUFx12 (59.3 to
    52.4 ps) and left no clock pin over 60 ps and 0 router violations
    (`runs/t22_rebuild.txt`). It has not run on the top's final database,
    so whether it clears the two pins there, and what it does to setup,
    hold and the clock report, is open.
  - Record: the bench figures (report to correction 16 cycles) and the
    synthesised cells (52,171) are renewed in `runs/signoff.csv` from
    `signoff run --only bench --record` and `--only size --record` on the
    RTL of 22f9f5a. The layout figures stay release 1.0's until a layout of
    this RTL signs off; the cell area is already known to differ by more
    than the record's 2%, so it stands in `tb/pending` with its figure.
  - Run t24 (`runs/t24_rebuild.txt`) built the top through `5_4_eco`; every stage
    report it wrote equals run t21's. Its global route took 3,530 s, its
    detailed route 2,677 s, `5_3_eco` 3,793 s and `5_4_eco` 3,382 s at
    8 threads. The top's stages from the clock tree to the final stage take
    about 7 hours at 8 threads, and `5_7_clock` took 71 minutes at 6 threads
    where it changed a net on the probe, so a clean `make signoff` of both
    levels takes longer than one working session. A build folder can be
    taken on only in a checkout at the same path as the one that built it:
    the stamps of the top's stages from the floorplan on hash the flow's
    folder (`FLOW_DIR` in `TOP_COMMON_ENV`), so a clean `make signoff` of the
    same commit in another folder runs those stages again and writes other
    stamps; that it gives the same databases has not been checked. Taking the folder out of them
    changes every top stamp, so it waits for a build that starts again.
  - Each repair stage after routing routes every signal net again on the
    kept guides, since an incremental route of run t19 stopped on a pin
    with no access point and then kept 330 violations.
- The metastability model of the scheduler's gate enable registers and the
  longest wait of a message need probes inside the design, which the sign-off
  bench leaves out, so they run only in `make check-bench-probes`. There the
  runt check at the clock gates cannot fail in zero-delay simulation, and the
  16-cycle bound on a message's wait is derived, with 4 cycles in the park and
  2 in the port the longest seen (`runs/bench_issue30.txt`).
- Clock insertion and skew (clock report on release 1.0, t16 and t17,
  `runs/t16_clock_report.txt`): 507.2 to 696.6 ps, skew 189.4 ps, against
  595 ps and 100 ps, with 356 sinks over 595 ps; the port registers pass at
  544.2 to 551.6 ps. The branch balance of t10, the trunk quarters and split
  leaves of t11 and the tree rebuilt to its latency targets in t13 each
  missed these limits, so the miss stays open in `tb/pending` with this
  figure. Three causes:
  - One always-on branch buffer, `clkbuf_3_7_0_u_clk_always_on_net9844`
    (BUFx12), drives 61 fF of wire to nine leaves, whose inputs see about
    262 ps of slew at SS, so their registers come at 606 to 616 ps. In a
    scratch timing session on t16, a BUFx16f or BUFx24 in its place brought
    the leaves only 9 to 11 ps earlier, so the wire needs a driver near its
    far leaves at the tree stage. 17 of the always-on tree's 90 leaves are 60
    to 159 um from their driver (`runs/t13_tree_leaves.txt`).
  - Three sinks sit behind clock buffers that the rounds after routing added:
    `u_scheduler.msg_disable_register` (696.6 ps) behind two useful-skew
    buffers, and `u_scheduler.peer_disable_register[0]` and
    `u_diff.message_t2[1][36]` behind far-sink buffers.
  - The ring reset's trunk runs beside the clock spine to the partitions'
    gates, which makes the spine's wire to the gates of `u_peer_0` to
    `u_peer_3` 2.1 fF heavier and 4 to 6 ps slower and puts 257 more sinks
    over 595 ps.
  The tree stage also counts as port registers only those behind buffers
  (243), where sign-off counts every register on a port path (384).
- The release run's top was rebuilt from a clean checkout, but the design's
  path through it was first found over runs t13 to t16, each stage on the
  database of the one before. The clean rebuild (t17) follows that path with
  every stage report equal, so the flow reproduces it; it was not searched
  again from the start.
- The partition's abstract reads a reset path from a partition pin early by
  the partition's clock insertion, because the reset bound ignores clock
  latency and the abstract's setup arc does not; flat timing is the check
  that sees these paths whole. Its clock-to-output arcs read 8 to 9 ps late
  at SS, and its output hold is optimistic (one arc per output from the
  latest path), which flat timing covers. The hand-off views carry an early
  model for hold beside each Liberty view since commit d5e5f6d, after the
  release (`runs/t17_early_views.txt`); the flow's abstract does not.
- Two top mutants that survived earlier sign-offs are caught now.
  Stage 2 of `u_peer_0`'s core reset synchronizer stuck at 1 is caught by run
  `test=rx_clock_stop` (`runs/bench_survivor92.txt`), when `rx_clk` stops
  just after a core reset and restarts after the first command, as a bounded
  search on the partition's front showed (`formal/mutants/core_reset_stage2.toml`,
  `runs/formal_core_reset.txt`). The run drives this at a 2.0 ns core clock,
  since at 941 ps the stopped chain is marked dead before its first command,
  and it rests on the design's own cycle of the apply copy and the slot count
  after a core reset, which the specification does not give. Stage 1 of
  `u_peer_6`'s FIFO rx reset synchronizer stuck at 1 is caught by run
  `test=reduced_clock` (`runs/bench_reduced_clock.txt`). The partition's
  survivors, `u_peak.reduce_valid` held at 1 and the value that
  `u_peak.issue_valid` takes in its reset and clear branch, are proved
  equivalent (`formal/mutants/peak_reduce_valid.toml`,
  `formal/mutants/peak_issue_valid.toml`).
- The scheduler marks a chain dead after 64 core cycles without a heartbeat
  edge, as the specification gives, and run `test=gating` holds it; a copy
  of the RTL with 32, the partition's abort limit, fails that case.
- Three behaviours of the RTL differ from what the plan or the earlier
  specification asked for, and stay until an RTL change and a new layout
  (design review, Specification against the RTL). The top's apply is not
  held off while a servo update runs, so one update can mix old and new
  gains; apply servo gains while no exchange can complete. `ring_out` is
  driven by `u_peer_7`'s node with no return register in the top, so a byte
  leaves after nine ring cycles, not ten. Output beats leave in the order in
  which their jobs reach the message port, so a read taken up to 6 cycles
  after a summary is answered before that summary's measurement. The other
  statements that the RTL did not do were corrected in the documents.
- The parabolic fraction on squared magnitudes carries a bias of up to
  0.34 lag for a flat-spectrum reference at any steering value. It comes from
  the specified method.
- Release 1.0 carries the `clock_report` row of `tb/pending` as not signed
  off. Its views come from the release run's databases (`runs/t17_views.txt`);
  the views of t16 and p10 gave the same report (`runs/t16_views.txt`). In
  those views hold at an output is shown and not judged, since each output's
  arc comes from its latest path (up to 90.0 ps late at the top). Commit
  d5e5f6d, after the release, adds the early models and judges hold at every
  output within 3 ps (-1.2 to -0.2 ps on the same databases,
  `runs/t17_early_views.txt`).

## Using it

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: function, coverage and mutant checks of both levels, the partition through global placement with its floorplan check, the top placed by wire length with its floorplan check, the early constraint checks of both levels, the gate lead, the partition's reset gating, the top bench with its probes in the design (`make check-bench-probes`), the top bench against a message port that sets a reserved bit (`make check-bench-reserved`), the rule for rows in `tb/pending` and stage stamps walked by four makes at once |
| `make peer-final` | the partition to GDS, in `build/tte_peer` |
| `make top-final` | the top to GDS, in `build/tte_top`, after the partition and its abstract |
| `make signoff` | both levels to GDS, `signoff run` on each, then `make checks`; with `-j3` the partition's sign-off and the checks run beside the top's stages |
| `make checks` | the project's own checks on the final databases: reset state, gate coverage, SLVT share, scan flush, clock report, flat timing, utilization, bump feed points, mutant proofs, the partition's reset gating; a miss with a row in `tb/pending` prints OPEN and the others go on |
| `make run-record` | the stage times, both sign-off verdicts and the check verdicts of the last `make signoff`, in `build/run_record.txt`; it says INCOMPLETE while any of them is missing |
| `make views` | the hand-off views of both levels in `build/views`, each checked against the databases |
| `python3 model/gen_peer_vectors.py` | writes the partition vectors in `tests/cases/peer` |
| `python3 model/gen_top_vectors.py` | writes the top datapath vectors in `tests/cases/top` |

`build/` is a working folder and is never committed. The documents are in
`doc/`: the specification, the interface, the two datapath chapters and the
design review.
