t13b and t13c: repair of run t13's routed top, then a whole new route
======================================================================

Runs t13b and t13c run the repair stage (``flow/scripts/eco.tcl``) on run
t13's routed top, the flow of commit 2556de7 up to detailed route with 0
router violations. Both take t13's database and extraction as they are; the
partition is run p10's.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - result
   * - after the repair, every signal wire is taken off and the whole top
       routes again on the kept guides (``ECO_REROUTE_ALL``); the nets that
       the repair touches are still counted
     - on run t12b the router took two hours on the 12,559 nets that the
       leaves' sizing and the repair touched, went from 18,433 to 993
       violations and stopped; the whole top routes on its guides in 78
       minutes with no violation (run t13)
     - t13b and t13c: the whole top routed to 0 violations in about 95
       minutes
   * - setup and hold repaired with 8 ps of margin, against 3 and 4 ps
     - a new route moves slack by a few picoseconds
     - the repair read setup +3.3 ps and hold -21.5 ps at FF on its estimate; on the new route's extraction setup is -80.3 ps and hold -13.1 ps at FF (Figures)
   * - the router's command is built as a list, so that its report path is
       substituted
     - OpenROAD's ``tee`` passes a braced command on as written: on t13b the
       router routed to 0 violations and then stopped, unable to write its
       report to the literal path ``$::env(REPORT_DIR)/5_3_eco_drc.rpt``, and
       the stage wrote no database
     - t13c wrote its database
   * - the repaired, legalized design is written before the route
       (``5_3_eco_repaired.odb``)
     - t13b lost 35 minutes of balance and repair with the route
     - a later stop in the route keeps the repair

   * - the stage's summary path has a name of its own (``eco_report``)
     - the balance script, sourced at the stage's level, reuses the name
       ``report`` for its channel, so t13c wrote its summary to a file named
       ``file4`` in the working folder; after the run it was moved to
       ``reports/5_3_eco.txt``, and its lines equal the log's
     - not run since

Figures
-------

Figures of t13c, from the stage's report (``runs/t13c_eco_balance.txt``),
``make check-clock`` (``runs/t13c_clock_report.txt``) and ``signoff run
signoff/tte_top.toml --only corners,parasitics,slack,clocks,electrical,routing,goals``.
The whole top sign-off was not run on t13c.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair (t13)
     - after repair and new route (t13c)
   * - setup at SS
     - -46.1 ps
     - -80.3 ps, 19 endpoints, ``u_peer_2/win_busy`` to
       ``u_scheduler.peer_disable_register[2]/D`` through eight hold buffers
   * - hold at SS, TT, FF
     - +3.9, -16.1, -27.8 ps
     - -1.5, -9.0, -13.1 ps (23 endpoints at FF,
       ``u_msg_port.read_word[147]`` to ``u_diff.message_t3[2][62]/SI``)
   * - slew pins over the limit at SS
     - 14
     - 3 (``u_peer_1/win_event[2]`` at 120.9 ps against 60 ps)
   * - cells changed; clock cells sized; nets touched
     - n/a
     - 892; 263 (254 of 592 leaves); 15,221, all 59,117 routed again
   * - router
     - 0 violations
     - 0 violations, one try
   * - clk_core insertion, all sinks
     - top regions 498.4 to 749.5 ps (probe of t13's routed tree)
     - 505.9 to 637.0 ps, skew 131.1 ps; port registers 543.2 to 606.6 ps
       (``u_tod.load_strobe``)

   * - sign-off port-register skew, SS / TT / FF
     - not run
     - passes / 48.5 ps / 50.8 ps against 47.1 ps (``u_tod.load_strobe``)
   * - register clock pins over 60 ps at TT
     - not run
     - 2, up to 127.4 ps (``msg_out_data_reg[122]/CLK``)
   * - routed wire
     - 689,857 um on the global route
     - 576,695 um

Sign-off's corners, parasitics and routing pass; its goals check errs in this
partial run, since the figures that it judges come from checks left out. The output budgets and the
shift-mode reset bound, which failed on t11, pass. Slack fails on setup and
hold, electrical on the three slew pins. The stage's repair did not hold: the
setup repair ended at +3.3 ps and the hold repair inserted 466 buffers on
an estimate, and the new route read them 84 ps worse for setup. Eight of
those hold buffers sit on the worst setup path, whose capture register hangs
on the always-on leaf 159 um from its driver.

The clock tree
--------------

The regions' spread on t13's extraction, before the repair, was 88.6 ps
(servo) to 219.6 ps (always-on); the leaves' sizing brought the always-on
region to 137.5 ps and corr from 126.9 to 73.7 ps. The cause is the tree
builder's last level: the eight last-level buffers of the always-on tree
stand within 32 x 45 um while its leaves reach from 47 to 269 um up, and 17
of its 90 leaves hang 60 to 159 um from their driver
(``runs/t13_tree_leaves.txt``). Sizing a leaf cannot shorten its input wire.

Two probes of the tree stage on t13's placement, each from a scratch copy of
``flow/top/cts.tcl`` that is not committed, judged at the tree stage's
estimate:

- branches placed by the region's geometry for three levels
  (``-num_static_layers 3``): the always-on region narrowed from 507.9 to
  605.1 ps to 521.7 to 564.0 ps, but servo widened to 510.7 to 574.4 ps and
  87 leaves stood over 60 um from their driver, against 34;
- port registers found through any logic, not only through buffers: 379
  registers (119 always-on, 260 behind the msg gate) against 243, near the
  384 that sign-off counted on t11; ``u_tod.load_strobe`` and the ``tod``
  registers fed through logic from ``tod_in_*`` are among them. The port
  registers' tree then came at a mean of 520.0 ps against its aim of 545 ps,
  and those behind the msg gate spread from 498.1 to 587.9 ps, so the
  change needs its pads worked out before it goes in.
