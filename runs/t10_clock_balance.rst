t09b and t10: the sign-off misses of t09 at their causes
========================================================

Run t09b is the routed top of t09 with the stage after routing corrected to
write its database before extraction, signed off in full
(``signoff run signoff/tte_top.toml``, with DRC). Run t10 rebuilds the top from
its placement with the fixes that t09b's misses called for.

Sign-off of t09b
----------------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - finding
   * - routing, LVS, DRC
     - pass
     - t09 itself had 9,909 M2 minimum-area and about 5,200 spacing violations and 15 wires missing from the GDS: its stage after routing wrote the database after extraction, which drops the router's patches
   * - ir
     - pass
     - the feed model of 40 um bumps and the M8/M9 mesh at 10.8 um hold both rails within 1.5%; the pending rows were stale
   * - slack
     - fail
     - setup -61.2 ps on ``u_collector_1.write_pending`` to ``u_scheduler.corr_disable_register`` (an AND3x1 drove the enable register over 66 um with 300 ps of slew), -53.2 ps in shift mode from ``ring_rst_n`` through the top ring node's valid gating into ``u_peer_0``; hold -26.9 ps at FF into ``u_msg_port``
   * - clocks
     - fail
     - port registers behind the msg gate up to 97 ps from the mean at SS; 65 clock pins over 60 ps at TT, on five stretched leaves and the trunk's runs to the gates
   * - electrical
     - fail
     - 18 pins over their limit at SS, worst ``u_peer_6/core_rst_n`` at 180 ps against the partition's 60 ps
   * - record
     - fail
     - the figures moved from the recorded run t06 (die, wire length, exceptions)

With the SDC of this commit, the functional setup miss of -69.5 ps on t09
(``core_rst_n`` through ``u_peer_0/rpt_valid``) is a path that the raw reset
opens through the partition's valid gating, which releases no edge; the SDC
now leaves it untimed with its reason, and the partition bench checks that
no edge follows the release (``make check-reset-gating`` shows the check
failing on a copy that pulses ``rpt_valid``).

Clock insertion of t09 against its estimates
---------------------------------------------

The clock report on t09 gave 511.3 to 664.1 ps over all sinks (skew 152.8 ps,
940 sinks over 595 ps), with the msg region at 581.9 to 664.1 ps. The tree
stage's M7 estimate had put every sink between 502.7 and 569.7 ps. The msg
branch's trunk run took 160 um on M5 and M6 around the timestamp buffers,
where the estimate saw 111 um on M7. Routing t09 again globally and comparing
each branch with its extracted wires gave:

.. list-table::
   :header-rows: 1

   * - branch
     - tree stage estimate against extraction (ps)
     - global route against extraction (ps)
   * - partitions' pins
     - +12
     - 0
   * - corr
     - +53
     - +17
   * - servo
     - +21
     - +33
   * - msg
     - +88
     - +23
   * - always-on
     - +12
     - +23
   * - port registers
     - +6
     - +12

The global route's error is smaller and follows the depth of each branch's
tree, whose nets carry a double-spacing rule that its estimate does not see.
t10 therefore balances the branches again on a global route, aiming each by
that error (``flow/top/balance.tcl``).

Attempts in t10
---------------

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - gate drivers on all eleven gates, balance inside the global route stage with a pad at a time
     - the partitions' pins came 42 ps later at global route than at the tree stage with the added level; a pad taken out left its nets unrouted, and the estimate then read the msg branch 67 ps later with three pads fewer
   * - pads chosen together from their measured delays, added by ``insert_buffer``
     - the legalizer inside ``insert_buffer`` stopped with signal 8
   * - pads edited in the database, then ``remove_buffers`` and a second route in the same session
     - EST-0104 (inconsistent parasitics state) in the repair that followed
   * - balance as a stage of its own (``5_0_balance``), spine in quarters, gate drivers on the top regions only
     - ran; the msg branch kept its pads at first because the planner took the delay of the pad that drives the tree (60 ps) for each pad taken out; with the least loaded pad's delay it took one out

Result of t10
-------------

The balance stage read each branch on the global route and changed three pads
(``runs/t10_balance.txt``: one added to servo and one to the always-on root,
one taken from msg). Global routing had no overflow, 684,323 um of wire, and
detailed routing left no violation. On the global route the stage's repair
left setup at -11.5 ps, hold at FF at -0.6 ps and 28 slew pins; extraction
read setup -37.4 ps, hold +15.6 ps at SS, +8.7 ps at TT and -5.1 ps at FF, and
24 slew pins (``runs/t10_estimate.txt``).

Sign-off without DRC, bench, coverage, mutants and gate simulation
(``signoff run signoff/tte_top.toml --only ...``) passed 18 checks: routing,
LVS, IR, power, the port registers' skew at every corner, constraints and
exceptions among them. It failed slack (setup -28.1 ps on 45 message port
paths, one scan output budget -33.8 ps in functional mode, hold -5.1 ps at FF
on 3 endpoints), clock slew at TT (6 pins up to 85.8 ps) and electrical slew
(24 pins at SS, worst 546.9 ps).

The clock report (``runs/t10_clock_report.txt``) gives the port registers 534.5
to 557.7 ps (pass), but all sinks 487.1 to 631.8 ps (skew 144.8 ps, 2,492 sinks
over 595 ps). Against the aims of the balance, the partitions' sinks came 30
to 60 ps early and the top regions 20 to 45 ps late: the partitions' trunk reads
as extracted on one global route and 17 ps apart on another, and the top
regions' trees read about 25 ps further from extraction than on t09. The
correction from t09 does not carry to a rebuilt tree; the branches need their
balance read on extracted wires, which needs a working repair after routing.
