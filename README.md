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

![Placed top level](runs/tte_top_place.png)

The picture is the placed top of run t03 (`make top`, scaled down): the eight
partition strips on the west edge, the correlation buffers in two columns with
the west column mirrored, and the timestamp buffers on the north.

**The design is not signed off.** Both levels are placed at full size and the
partition has a clock tree. The top's trunk, routing, GDS and the full
`signoff` runs are still open.

## Targets and results

Figures at SS with 5% OCV and 3% setup uncertainty, before routing. Top figures
rest on the abstract SRAM model and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, placed setup | 941 ps, WNS >= -47 ps at placement | partition +2.1 ps, top -41.8 ps (one scan output port path; +1.4 ps in t02 before the enable change) | p05 (placement stage), t03 |
| hold after the partition's tree | >= 0 | partition +10.1 ps | p05 |
| clk_core insertion delay | <= 595 ps | partition tree alone 263 to 362 ps; top trunk not built | p05 |
| clk_core skew | <= 100 ps across both levels | partition alone 99 ps; across levels not measured | p05 |
| timing interface port registers | 545 +/- 25 ps | not measured, trunk not built | |
| regional gate coverage | >= 85% of clk_core flops | 96.4% | `scripts/gate_coverage.py` on the placed top of t03 |
| report to correction | <= 20 core cycles | 17 | top bench, run test=workload |
| peer update interval | <= 8 core cycles | 8 | top bench, run test=workload |
| dropped samples | 0 | 0 (partition), 0 (top, gating active) | partition and top benches, run test=workload |
| sustained samples | >= 4,096 | 4,189 | partition bench, run test=workload |
| SLVT share | <= 28% of cells | 0% of 344,994 cells (SLVT is not used) | `scripts/slvt_share.py` on p05 and t03 |
| static IR drop | <= 2.5% per rail (1.0% partition, 1.5% top) | not run | |
| outline aspect ratio | <= 1.3:1 | 1.002 (359.9 x 360.7 um) | t03 |
| starting utilization | 58% partition, 52% top | partition 58% at the floorplan, 60.3% placed; top rows 26.8% | p05, t03 |
| planned size | about 24,000 per partition, 16,000 top | partition 38,242 placed, top 54,585 placed | p05 (placement stage), t03 |
| coverage | 90% of lines and branches | partition passes; top not run | `signoff run ... --only coverage` |

The lag count is 8, the value in the accepted range of 8 to 24 that comes
nearest to the planned partition size. Both levels stay above the size
estimate: the interpolator and correlator take 25,000 of the partition's
cells, and the differencing unit's per-peer records take 22,000 of the top's.
`runs/` holds the run table and the records of the runs behind these figures.

## Open items

- Top clock trunk, regional gate placement, and the latency, skew, port
  register and gate coverage scripts.
- Routing, antenna repair, fill, GDS and the hand-off views (LEF, Liberty,
  netlist, SPEF, SDC) of both levels, and the full `signoff` runs.
- Flat timing across the levels, the scan flush simulation and static IR drop.
  The four-state reset check passes 10 of 10 outputs (`make check-xcheck`).
- Three partition mutants in control logic survive and need better tests: two
  reset synchronizer stages that are never reset, and a constant in the peak
  search's issue condition.
- Three top bench runs fail and stay listed in `tb/pending`: the R4
  time-of-day cases (their exact expectation does not allow the one-cycle
  crossing step), an R1 margin under a random start (`cross_latency` counts
  whole cycles), and a read request dropped by a core reset that the bench
  does not repeat. Top mutants and coverage wait for a passing top bench.
- The top's utilization cannot reach 52%: the strips set the die's height,
  and the SRAM columns and channels set its width.
- The parabolic fraction on squared magnitudes carries a bias of up to about
  0.3 lag for a flat-spectrum reference. It comes from the specified method.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks and mutants, the partition through global placement with its floorplan check, and the early constraint checks of both levels |
| `make peer` | the partition through detailed placement, in `build/tte_peer` |
| `make top` | the top through detailed placement, in `build/tte_top` |
| `python3 model/gen_peer_vectors.py` | writes the partition vectors in `tests/cases/peer` |
| `python3 model/gen_top_vectors.py` | writes the top datapath vectors in `tests/cases/top` |

`build/` is a working folder and is never committed. The documents are in
`doc/`: the specification, the interface, the two datapath chapters and the
design review.
