t11: partition insertion from the pin, trunk quarters, split leaves and scan chain ends
=======================================================================================

Run t11 rebuilds both levels from an empty build folder with the flow of
commit "Flow of run t11" and its parent: the partition (which signs off
again, ``signoff run signoff/tte_peer.toml``: SIGNOFF PASS, 28 checks, its
figures equal to the recorded run) and the top from synthesis to GDS. It
tried five changes against run t10's misses (``runs/t10_clock_balance.rst``).

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - cause on t10
     - result on t11
   * - the partition's clock insertion read from its timing view's session
       (pin switching in 60 ps, no driving cell): mean 261.1 ps, in place of
       the routed partition's report (287.2 ps)
     - the partition's SDC puts a BUFx4 in front of its clock port, which the
       top's own net replaces; the top took its partitions' sinks for 26 ps
       later than they came
     - each partition's spread in the flat clock report is the view's
       (36.8 ps), and every partition's sinks sit 261.1 ps after its pin
       arrival, as read
   * - the trunk's four quarters balanced with pads in front of their buffers,
       on the tree stage's estimate and again on the global route
     - partitions 2 to 5 came 25 to 39 ps before 0, 1, 6 and 7
     - the global route put the quarters within 14 ps after one pad each on
       quarters 1 to 3; extraction read them 38 ps apart, partitions 6 and 7
       latest (585.2 and 586.6 ps mean)
   * - leaves cut into runs of at most 40 um, the tree builder's dummy loads
       left on the leaf
     - one leaf with a dummy load was left whole over 104 um, and its
       register 66 um away had 86 ps of clock slew at TT
     - clock-pin slew at TT passes; but the copies of one always-on leaf stood
       up to 220 um from the driver of their input net, whose slew reached
       409 ps, and their 16 registers (the scheduler's event numbers, gate
       enables and ``peer_gate_open``) arrived at 685 to 689 ps
   * - late branches rounded down by up to a pad in the balance stage
     - a mean left late by most of a pad moves the latest sinks toward 595 ps
     - the always-on registers came 24 ps earlier than planned, and the
       partitions' outputs missed setup into the scheduler by up to 50 ps
   * - every core scan chain ends on the top flop nearest its ``scan_out``
       port
     - ``scan_out[7]`` left the top from ``u_peer_7``'s pin at the south and
       missed its functional budget by 33.8 ps
     - the output budget no longer fails on a scan port; the scan flush
       passes at both levels (17 top chains, 52,018 bits, 0 misses)

The global route stage also repaired slew a second time after its hold
repair. That repair left one net over its margin, but 38 pins were over after
the stage's incremental route and antenna repair (up to 790.8 ps on
``place8158/A``, a BUFx2 at the placement stage driving a buffer 118 um away
along the channel west of the timestamp buffers), so the cause lies after the
repair, not in its order.

Figures
-------

Global route: no overflow, 683,332 um of wire. Estimate and extraction
(``runs/t11_estimate.txt``): setup -22.0 and -50.0 ps, hold at FF -12.2 and
-24.7 ps, 38 and 35 slew pins. Detailed routing ended with no violation.

Clock report (``runs/t11_clock_report.txt``): 452.5 to 688.6 ps over all
sinks, skew 236.1 ps, port registers 460.9 to 597.8 ps: four misses, against
two on t10. Sign-off ``clocks``: clock-pin slew at TT passes (t10: 6 pins over),
and port-register skew fails at every corner (84.4 ps at SS against 47.1 ps,
``tod[17]``; t10 passed).

Sign-off of the top (``signoff run signoff/tte_top.toml``, in full, about
45 minutes): SIGNOFF FAIL with 26 checks passing, DRC, LVS, routing, IR,
power, crossings, equivalence, bench, coverage, mutants and gate simulation
among them. It fails ``clocks`` (port-register skew above), ``slack`` (setup
-50.0 ps on 48 endpoints, ``u_peer_0/rpt_valid`` to
``u_scheduler.servo_hold_count[2]``; output budgets -11.4 ps on 10
``corr_out_word`` ports from the same skew; -11.1 ps in shift mode on the
reset bound to ``ring_data[67]``; hold -19.1 ps at FF on 92 endpoints,
``tod_in_strobe`` to ``u_tod.load_strobe``, a port register 52 ps after the
mean), ``electrical`` (35 pins over at SS, worst 782.5 ps on ``place8158/A``)
and ``record`` (the figures moved from the recorded run t06). The scan flush
(``make check-scan``) passes, and the clock report (``make check-clock``)
fails as above. Flat timing, gate coverage, SLVT share and utilization were
not run on t11.

After the leaf cut and the rounding were taken back, the top was built again
to the tree stage in a folder of its own: the tree stage's estimate then
equals that of the flow before t11's leaf cut (always-on sinks 507.9 to
605.1 ps, 51 leaf copies cut in count order), and its balance stage planned
the partitions' pins at 327.2 ps against an aim of 310.9 ps and the top
regions at 558.4 to 582.6 ps. That flow has not been routed.

Decision
--------

The cut of leaves by span and the rounding of late branches are taken back
in the commit after this run's flow, each with its reason in the scripts;
the partition's insertion from the pin, the quarters and the scan chain ends
stay. Balancing the branches on a global route does not converge: the error
of the global route against extraction moved by 10 to 44 ps a branch between
t10 and t11. The branches need their balance read on extracted wires, which
needs a working repair on the routed database, and the split leaves' copies
need a driver of their own near them.
