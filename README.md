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

The picture is the routed top of run t10 at its outline (`runs/t07_outline.rst`,
`runs/t10_clock_balance.rst`): an rx buffer column on the west edge, the eight
strips on a 43.2 um pitch, one correlation buffer beside each strip facing a
collector channel, and the timestamp buffers at the north-east corner.
`runs/tte_peer_final.png` shows the routed partition.

**The partition is signed off; the top is not.** `signoff run
signoff/tte_peer.toml` gives SIGNOFF PASS with 28 checks on the routed
partition (run p08, rebuilt from an empty build folder as runs p09 and p10
with the same figures). The top was last signed off in full as run t11:
SIGNOFF FAIL, with 26 checks passing, DRC, LVS, routing, IR, bench, mutants
and gate simulation among them, and clocks (port-register skew), slack (setup
-50.0 ps, hold -19.1 ps at FF) and slew failing. Run t12 rebuilt the top with
commit 08af304's flow, which repairs the routed top on its own extraction
(`runs/t12_routed_eco.rst`); it was not signed off. Its tree stage cut a leaf
that t10 had left whole and put a copy 178 um from its driver, so setup was
-133.0 ps on its global route; that cut is taken back in this commit's flow,
and its repair stage stopped before repairing (see Open items). Run t13
rebuilt the top from its tree stage with commit 2556de7's flow, which takes
that cut back: global route 0 overflow, 689,857 um, setup -48.3 ps and hold
-26.1 ps at FF on the estimate, detailed route 0 violations; its repair stage
did not finish in the session; its extraction before repair reads setup
-46.1 ps, hold -27.8 ps at FF and 14 slew pins, and t13 is not signed off
(`runs/t13_grt.txt`, `runs/t13_estimate.txt`). Run t12b ran the repair stage alone on t12's routed
top with this commit's branch lookup: it balanced every branch, then changed
703 cells and rerouted 12,559 nets, and the router stopped after two hours on
a pin with no access point (`runs/t12b_eco_balance.txt`). t10's figures below
come from commit c05ec1c's flow, t11's from commit 0972d1f's, t12's from
commit 08af304's, t13's from commit 2556de7's. Every known
miss is listed under Open items and in `tb/pending`.

## Targets and results

Figures at SS with 5% OCV and 3% setup uncertainty, from the routed and
extracted layouts. Top figures rest on the abstract SRAM model and are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 941 ps, WNS >= 0 | partition +14.2 ps; top -28.1 ps (45 message port paths) and -33.8 ps on the functional budget of `scan_out[7]` on t10; -50.0 ps (48 endpoints, partitions into the scheduler) on t11, where `scan_out[7]` passes | p08, p09 (sign-off); t10 (sign-off, without DRC); t11 (sign-off) |
| hold | >= 0 at every corner | partition +4.4 ps; top -5.1 ps at FF on 3 endpoints (t10), -19.1 ps at FF on 92 endpoints (t11) | p08, p09 (sign-off); t10 and t11 (sign-off) |
| die area goal | partition <= 10,200 um2, top <= 116,000 um2 | partition 10,159.0 um2 (pass); top 318.384 x 349.38 um = 111,237 um2 | p08 (sign-off goals); t09 floorplan |
| outline aspect ratio | <= 1.3:1 | top 1.097 | t09 |
| starting utilization | 58% partition, 52% top | partition 58.3%; top 52.1% of the rows outside the rx column | `make check-utilization` on p08 and t10 |
| global route overflow | 0 | 0, 684,323 um of wire (t10); 0, 682,436 um (t12); 0, 689,857 um (t13) | t10, t12, t13 |
| router violations | 0 | 0; sign-off DRC passes | t10 and t11 detailed route; t09b and t11 sign-off |
| slew | Liberty limits at every corner | top 24 pins over at SS, worst 546.9 ps, and 6 clock pins over 60 ps at TT (t10); 35 pins over at SS, worst 782.5 ps, and no clock pin over (t11) | t10, t11 (sign-off) |
| clk_core insertion, skew, port registers | <= 595 ps, <= 100 ps, 520 to 570 ps | t10: 487.1 to 631.8 ps (skew 144.8 ps, miss), port registers 534.5 to 557.7 ps (pass), sign-off port-register skew passes; t11: 452.5 to 688.6 ps (skew 236.1 ps), port registers 460.9 to 597.8 ps, sign-off port-register skew fails | t10, t11 (`runs/t10_clock_report.txt`, `runs/t11_clock_report.txt`, sign-off clocks) |
| regional gate coverage | >= 85% of clk_core flops | 96.3%, every enable straight from its register | `scripts/gate_coverage.py` on p07 and t06 |
| report to correction | <= 20 core cycles | 17 | top bench, run test=workload |
| peer update interval | <= 8 core cycles | 8 | top bench, run test=workload |
| dropped samples | 0 | 0 (partition), 0 (top, gating active) | partition and top benches, run test=workload |
| gate lead before a window command | >= 32 core cycles | at least 40 over 902 commands | `make check-gate-lead` |
| SLVT share | <= 28% of cells | 0% (SLVT is not used) | `scripts/slvt_share.py` on p07 and t06 |
| static IR drop | 1.0% partition, 1.5% top, per rail | partition 0.31%; top within 1.5% on both rails (sign-off ir passes) | p08; t09b and t10 sign-off ir |
| coverage | 90% of lines and branches | partition 99.5% / 99.2%; top 98.9% / 98.3% | `signoff run ... --only coverage` |
| mutants | 26 of 30, 14 of 20 control | partition 30 / 19 of 20; top 28 / 19 of 20; two survivors proved equivalent | sign-off mutants, `make check-mutant-proofs` |
| scan shift | every chain flushes | 4 partition chains, 17 top chains, 52,018 bits at the top, 0 misses | `make check-scan` on p09 and t11 |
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
starts with 'tool:'.

- Top setup: -28.1 ps on run t10 (message port paths), -50.0 ps on run t11
  (the partitions' outputs into always-on registers that t11's balance left
  early); -11.1 ps in shift mode on the reset bound to a ring register (t11).
- Top hold at FF: -5.1 ps on 3 endpoints (t10), -19.1 ps on 92 (t11).
- Top slew: 24 pins at SS on t10 and 35 on t11, worst 782.5 ps, on nets that
  go over in the global route stage's incremental route after its repair; 6
  register clock pins at TT up to 85.8 ps on t10.
- Clock insertion and skew (clock report): 487.1 to 631.8 ps on t10 and
  452.5 to 688.6 ps on t11. The branches are balanced again on a global route,
  aimed by its error against extraction, and that error moved by 10 to 44 ps a
  branch from t10 to t11: balancing on a global route does not converge
  (`runs/t11_trunk_balance.rst`). The balance needs extracted wires, which
  needs a working repair on the routed database.
- Repair after routing: the routed top's stage now sizes the clock branches
  and outlying leaves on its extraction and repairs slew, setup and hold,
  routing the pins that the router finds without access again
  (doc/implementation.rst, Routing and hand-off). On run t12 it balanced the
  trunk's quarters and spine on the extracted wires, then stopped at the corr
  branch, whose recorded driver pad the balance stage had taken out; no
  repair ran. t12's extracted figures before it: setup -152.0 ps, hold
  -54.6 ps at FF, 13 slew pins (`runs/t12_routed_eco.rst`). The branch's pads
  are now found from the record's pads that remain; with that, run t12b
  balanced every branch, but corr and servo stayed 23 to 24 ps early (a
  region needs a pad added, which sizing cannot give), the leaves' sizing and
  the repair changed 703 cells and rerouted 12,559 nets instead of tens, and
  the router stopped after two hours on a pin with no access point, whose
  escaped name the stage then failed to look up (fixed, not rerun).
- The tree stage's leaves: a leaf that holds the tree builder's dummy loads is
  left whole (6 clock pins at 85.8 ps at TT on t10); cutting it put a copy
  178 um from its driver on t12. Its copies need a driver of their own.
- Commit 2556de7's flow (t12's with the dummy-load cut taken back) was routed
  as run t13 (0 violations; extracted setup -46.1 ps, hold -27.8 ps at FF,
  14 slew pins) but its repair stage did not finish, so it has no sign-off. Not run on t11, t12 or t13: flat timing, gate coverage, SLVT share and
  utilization checks; the hand-off views are still built from t06 and p07.
- The abstract's clock-to-output arcs read 8 to 9 ps late at SS, and its
  output hold is optimistic (one arc per output from the latest path).
- Two top mutants (the rx reset synchronizer of `u_peer_6` and the core reset
  synchronizer of `u_peer_0`) survive, not settled.
- The parabolic fraction on squared magnitudes carries a bias of up to about
  0.3 lag for a flat-spectrum reference. It comes from the specified method.
- Release 1.0 is not declared: no clean-checkout `make signoff` has run.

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
