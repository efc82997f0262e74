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

The picture is the routed top of run t15 at its outline (`runs/t07_outline.rst`,
`runs/t10_clock_balance.rst`): an rx buffer column on the west edge, the eight
strips on a 43.2 um pitch, one correlation buffer beside each strip facing a
collector channel, and the timestamp buffers at the north-east corner.
`runs/tte_peer_final.png` shows the routed partition.

**Both levels sign off; the project's clock report and flat timing still
fail at the top, and release 1.0 is not declared.** `signoff run
signoff/tte_peer.toml` gives SIGNOFF PASS with 28 checks on the routed
partition (run p08, rebuilt from an empty build folder as runs p09 and p10
with the same figures). `signoff run signoff/tte_top.toml -j 8 --record`
gives SIGNOFF PASS with 29 checks on the routed top of run t15
(`runs/t15_eco_round.rst`, `runs/t15_signoff.txt`), with partition p10 and
no row in `tb/pending`. Run t15's top is built in these steps, each on the
database of the one before: t13 rebuilt the top from its tree stage with
commit 2556de7's flow and routed it with 0 violations; t13c ran commit
060a9c3's repair stage (5_3_eco) and routed the whole top again; t14 ran the
first round of targeted repair (5_4_eco, commit 93257cf) and t15 the second
(5_5_eco, commit 856005d), each routing only the nets that it touched and
their neighbours' nets. On t15, setup is +9.7 ps and hold +4.2 ps at FF,
every port register lies within 36.7 ps of the mean against 47.1 ps, and no
pin is over its slew limit. The project's clock report (insertion 506.7 to
696.2 ps, skew 189.5 ps, against 595 ps and 100 ps) and flat timing (setup
-116.5 ps at SS on the raw ring reset into two partitions' ring nodes) fail
on t15, and no `make signoff` has run from a clean checkout, so the top's
result rests on a build folder carried from run to run (Open items).

## Targets and results

Figures at SS with 5% OCV and 3% setup uncertainty, from the routed and
extracted layouts. Top figures rest on the abstract SRAM model and are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 941 ps, WNS >= 0 | partition +14.2 ps; top -28.1 ps (45 message port paths) and -33.8 ps on the functional budget of `scan_out[7]` on t10; -50.0 ps (48 endpoints, partitions into the scheduler) on t11, where `scan_out[7]` passes; -80.3 ps (19 endpoints, through the repair's hold buffers) on t13c, where the output budgets and the shift-mode reset bound pass; -38.7 ps on 1 endpoint (`u_peer_1/rpt_valid` to the msg gate's enable register) on t14; **+9.7 ps on t15** (`tod[59]/D`; the msg gate's enable register +32.0 ps) | p08, p09 (sign-off); t10 (sign-off, without DRC); t11 (sign-off); t13c (sign-off timing groups); t14 and t15 (sign-off) |
| hold | >= 0 at every corner | partition +4.4 ps; top -5.1 ps at FF on 3 endpoints (t10), -19.1 ps at FF on 92 endpoints (t11), -13.1 ps at FF on 23 endpoints and -1.5 ps at SS (t13c), -4.6 ps at FF and -1.5 ps at TT on 1 scan-in endpoint with SS passing (t14); **+4.2 ps at FF, +11.3 ps at TT, +9.2 ps at SS (t15)** | p08, p09 (sign-off); t10 and t11 (sign-off); t13c (sign-off timing groups); t14 and t15 (sign-off) |
| die area goal | partition <= 10,200 um2, top <= 116,000 um2 | partition 10,159.0 um2 (pass); top 318.384 x 349.38 um = 111,237 um2 | p08 (sign-off goals); t09 floorplan; t15 (sign-off goals) |
| outline aspect ratio | <= 1.3:1 | top 1.097 | t09 |
| starting utilization | 58% partition, 52% top | partition 58.3%; top 52.1% of the rows outside the rx column | `make check-utilization` on p10 and t15 |
| global route overflow | 0 | 0, 684,323 um of wire (t10); 0, 682,436 um (t12); 0, 689,857 um (t13) | t10, t12, t13 |
| router violations | 0 | 0; sign-off DRC passes (t11, t14, t15); sign-off routing passes (t13c, t14, t15) | t10, t11, t13, t13c, t14 and t15 detailed route; t09b, t11, t14 and t15 sign-off |
| slew | Liberty limits at every corner | top 24 pins over at SS, worst 546.9 ps, and 6 clock pins over 60 ps at TT (t10); 35 pins over at SS, worst 782.5 ps, and no clock pin over (t11); 3 pins over at SS, worst 376.4 ps against 320 ps (t13c); 2 pins over at SS, the same 376.4 ps, and no clock pin over (t14); **no pin over at any corner (t15)** | t10, t11 (sign-off); t13c (sign-off timing groups); t14 and t15 (sign-off) |
| clk_core insertion, skew, port registers | <= 595 ps, <= 100 ps, 520 to 570 ps | t10: 487.1 to 631.8 ps (skew 144.8 ps, miss), port registers 534.5 to 557.7 ps (pass), sign-off port-register skew passes; t11: 452.5 to 688.6 ps (skew 236.1 ps), port registers 460.9 to 597.8 ps, sign-off port-register skew fails; t13c: 505.9 to 637.0 ps (skew 131.1 ps), port registers 543.2 to 606.6 ps; t14: 506.6 to 684.8 ps (skew 178.1 ps), port registers 543.9 to 551.3 ps (pass), sign-off port-register skew 51.9, 48.2 and 50.2 ps at SS, TT and FF against 47.1 ps; t15: 506.7 to 696.2 ps (skew 189.5 ps, miss; the latest sink is the msg gate's enable register behind its two useful-skew buffers), port registers 544.2 to 551.5 ps (pass), sign-off port-register skew at most 36.7 ps (pass) | t10, t11, t13c, t14, t15 (`runs/t10_clock_report.txt`, `runs/t11_clock_report.txt`, `runs/t13c_clock_report.txt`, `runs/t14_clock_report.txt`, `runs/t15_clock_report.txt`, sign-off clocks) |
| regional gate coverage | >= 85% of clk_core flops | 96.3%, every enable straight from its register (t14, t15; on t13c the msg gate's enable went through a slew buffer, FAIL) | `make check-gates` on p10 and t15 |
| report to correction | <= 20 core cycles | 17 | top bench, run test=workload |
| peer update interval | <= 8 core cycles | 8 | top bench, run test=workload |
| dropped samples | 0 | 0 (partition), 0 (top, gating active) | partition and top benches, run test=workload |
| gate lead before a window command | >= 32 core cycles | at least 40 over 902 commands | `make check-gate-lead` |
| SLVT share | <= 28% of cells | 0% (SLVT is not used) | `make check-slvt` on p10 and t15 |
| static IR drop | 1.0% partition, 1.5% top, per rail | partition 0.31%; top within 1.5% on both rails (sign-off ir passes) | p08; t09b, t10, t14 and t15 sign-off ir |
| coverage | 90% of lines and branches | partition 99.5% / 99.2%; top 98.9% / 98.3% | `signoff run ... --only coverage` |
| mutants | 26 of 30, 14 of 20 control | partition 30 / 19 of 20; top 28 / 19 of 20; two survivors proved equivalent | sign-off mutants, `make check-mutant-proofs` |
| scan shift | every chain flushes | 4 partition chains, 17 top chains, 52,018 bits at the top, 0 misses | `make check-scan` on p09, t11 and t15 |
| reset state | no control output unknown | 10 of 10 known | `make check-xcheck` |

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
starts with 'tool:'; `tb/pending` holds no row, since both levels sign off.

- Clock insertion and skew (clock report, t15, `runs/t15_clock_report.txt`):
  506.7 to 696.2 ps, skew 189.5 ps, against 595 ps and 100 ps, with 99 sinks
  over 595 ps; the port registers pass at 544.2 to 551.5 ps. The latest sink,
  `u_scheduler.msg_disable_register` at 696.2 ps, is the msg gate's enable
  register, which the second round put behind two clock buffers for useful
  skew, since the path into it from `u_peer_1/rpt_valid` missed setup by
  38.7 ps on t14; the next, `u_scheduler.peer_disable_register[0]` at
  684.9 ps, hangs on the first round's clock buffer for a far sink. The
  regional trees' last level stands where most registers are and hangs far
  leaves from it: 17 of the always-on tree's 90 leaves are 60 to 159 um from
  their driver (`runs/t13_tree_leaves.txt`, doc/implementation.rst, Clock
  trunk). The tree stage counts as port registers only those behind buffers
  (243), where sign-off counts every register on a port path (384); the
  rounds after routing now take sign-off's set, the tree stage does not.
- Flat timing (t15, `runs/t15_flat_timing.txt`): setup -116.5 ps at SS in
  both modes on 64 endpoints, from the raw `ring_rst_n` through the ring
  node's gating in `u_peer_6` and `u_peer_7` into `held_byte`; hold passes
  (+4.2 ps at FF). The cause is traced: the reset's bound is one core period
  with `-ignore_clock_latency`, and the partition's abstract carries the
  path as a setup arc of `ring_rst_n` to `ring_clk` (315.8 ps at SS), which is
  the delay inside the partition less the partition's `ring_clk` insertion.
  Read flat, the path spends 422 ps inside the partition and 33 ps of setup,
  455 ps, so the abstract reads it 139 ps early, and the top's 603 ps to the
  partition pin, which sign-off passes at +21.8 ps through the abstract,
  misses. The top's bound into the partitions' `ring_rst_n` pins has to be
  the core period less the partition's `ring_clk` insertion, or the top's
  part of the path made that much shorter; neither is done.
- No `make signoff` from a clean checkout has run. Run t15's top rests on
  databases carried in the build folder from run t13 on, with the stamps of
  stages 5_3 and 5_4 brought up to date by hand after script changes that
  leave their settings' behaviour as it was (`runs/t14_eco_round.rst`,
  `runs/t15_eco_round.rst`).
- Repair after routing: the first stage (5_3_eco) still routes the whole top
  again and touches 15,221 nets; the rounds touch 94 and 51 cells and, with
  the nets of their neighbours, route 2,308 and 1,264 nets again.
- The abstract's clock-to-output arcs read 8 to 9 ps late at SS, and its
  output hold is optimistic (one arc per output from the latest path).
- Two top mutants (the rx reset synchronizer of `u_peer_6` and the core reset
  synchronizer of `u_peer_0`) survive, not settled.
- The parabolic fraction on squared magnitudes carries a bias of up to about
  0.3 lag for a flat-spectrum reference. It comes from the specified method.
- Release 1.0 is not declared: no clean-checkout `make signoff` has run, and
  the top's `signoff run --release` has not run. The partition's gives
  SIGNOFF PASS with 28 checks on p10 at commit e482c86
  (`runs/p10_release.txt`). `make views` now builds every view from t15's
  top and p10's partition and checks them (`runs/t15_views.txt`), but
  doc/integration.rst still gives the figures of t06 and p07.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: function, coverage and mutant checks of both levels, the partition through global placement with its floorplan check, the top placed by wire length with its floorplan check, the early constraint checks of both levels, the gate lead and the partition's reset gating |
| `make peer-final` | the partition to GDS, in `build/tte_peer` |
| `make top-final` | the top to GDS, in `build/tte_top`, after the partition and its abstract |
| `make signoff` | both levels to GDS, `signoff run` on each, then `make checks` |
| `make checks` | the project's own checks on the final databases: reset state, gate coverage, SLVT share, scan flush, clock report, flat timing, utilization, bump feed points, mutant proofs, the partition's reset gating |
| `make views` | the hand-off views of both levels in `build/views`, each checked against the databases |
| `python3 model/gen_peer_vectors.py` | writes the partition vectors in `tests/cases/peer` |
| `python3 model/gen_top_vectors.py` | writes the top datapath vectors in `tests/cases/top` |

`build/` is a working folder and is never committed. The documents are in
`doc/`: the specification, the interface, the two datapath chapters and the
design review.
