t15: a second round of targeted repair on the routed top
=========================================================

Run t15 adds stage ``5_5_eco`` (``flow/scripts/eco.tcl`` with
``ECO_TARGETS`` and the settings of ``TOP_ECO_ROUND2_ENV``,
``flow/scripts/eco_targets.tcl``, ``flow/scripts/eco_ports.tcl``) after run
t14's routed top (``5_4_eco.odb``), then the final stage, the GDS, the whole
top sign-off and the project's checks. The partition is run p10's.
``5_4_eco.odb`` was not built again: the changes to ``eco_targets.tcl`` put
the first round's port-register step behind ``ECO_PORT_RULE`` unchanged and
add steps behind settings that stage 5.4 does not set, so its stamp was
brought up to date by hand.

Causes read on t14
------------------

In a scratch session on t14's database with sign-off's extracted wires:

- setup -38.7 ps, ``u_peer_1/rpt_valid`` to
  ``u_scheduler.msg_disable_register/D``: the register's hold slack was
  47.7 ps and the setup slack out of it 179.3 ps, so its clock can come later;
- hold -4.6 ps at FF on ``u_diff.message_t2[1][36]/SI``: the first round had
  put that register's clock pin, 80 um from its leaf driver, on a BUFx4 of
  its own (``eco_clock_split_0``), 38 ps later at FF, which the round's
  estimate read well above its 4 ps margin;
- port-register skew: sign-off counts every register on a path from a data
  input or to an output, the scan ports among them but not the resets (384
  registers), against the mean of all 10,304 clk_core registers, each
  register's latency taken midway between early and late. The first round
  read 378 registers, left out the scan ports and so ``tod[17]``, the head of
  scan chain 3, and measured late arrivals against the port registers' own
  mean, 22 to 29 ps off sign-off's figures;
- slew: ``place7311/A`` needs ``_44595_`` at INVx4 (294.1 ps), and
  ``output9735/A`` is the slew of 120 um of wire alone.

Stage 5.5
---------

From ``reports/5_5_eco.txt`` and the stage's log (5,326 s in all)
(``build/tte_top/logs/5_5_eco.log``):

.. list-table::
   :header-rows: 1

   * - step
     - change
   * - gate enables
     - 11 enables straight from their registers, kept from the repairs
   * - port registers
     - 384 read as sign-off reads them, mean 522.5, 372.3 and 287.0 ps at
       SS, TT and FF; 569 leaves within 30 ps of the mean at every corner;
       ``msg_out_data_reg[122]`` (+51.9 ps) moved onto
       ``clknet_leaf_63_msg_clk_regs`` below the same msg gate, 3.1 um away
       (+12.1 ps), and the first round's ``eco_clock_split_1``, which
       clocked it alone, taken out; ``tod[17]`` (+50.2 ps) moved onto the
       port tree leaf ``clknet_4_13_0_u_clk_ports_net9843``, 7.3 um away
       (-18.2 ps)
   * - hold buffers
     - 4 taken out of paths that miss setup or meet it by less than 6 ps
   * - far clock sinks
     - none; the port registers are left out of this step
   * - pin buffers
     - none over 54 ps
   * - pins over slew
     - ``_44595_`` from INVx2 to INVx4 (``place7311/A`` 294.1 ps on the
       estimate); ``eco_repeater_0`` (BUFx6f) halfway along the 120 um wire
       to ``output9735/A``, since no size of ``wire5856`` brings that pin
       under 304 ps
   * - useful skew
     - ``eco_skew_0`` and ``eco_skew_1`` (BUFx4) in front of
       ``u_scheduler.msg_disable_register/CLK``: setup into it from -38.7 to
       +0.9 ps on the estimate, hold into it from 47.7 to 27.4 ps, setup out
       of it from 179.3 to 133.0 ps
   * - resizer
     - slew: 1 buffer on 2 nets; setup: 1 cell swapped to another threshold,
       1 pin swap; hold: 45 buffers on 39 endpoints (``tod[17]`` moved
       earlier, and its scan-in hop to ``tod[18]`` read -82.4 ps at FF)
   * - route
     - 51 cells added or changed; 1,264 nets touched with the neighbours'
       nets, all routed again by the incremental router: 4,571 violations
       after the first pass, 0 after the fourth, in 55 minutes, in one try

Figures of the stage, before (t14's extraction), on its estimate after the
repair, and on the new route's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - estimate
     - after
   * - setup, ps
     - -38.7
     - +6.3
     - +6.3
   * - hold SS / TT / FF, ps
     - +0.7 / -1.5 / -4.6
     - +8.9 / +10.3 / +6.0
     - +9.2 / +11.3 / +4.2
   * - slew pins
     - 2
     - 0
     - 0

The estimate held within 2 ps this time, except hold at FF (1.8 ps under
it). The round's targeted changes are short nets beside their cells: two
clock buffers beside one register, a repeater halfway along one wire and two
registers moved onto leaves 3 and 7 um away.

Sign-off and checks
-------------------

A first ``signoff run signoff/tte_top.toml -j 8 --record`` on t15's final top
ran with t14's 14 rows still in ``tb/pending``. Slack and electrical failed
only because nothing failed under those rows any more ("remove the row"),
and the port registers read from its timing files lay within 36.7 ps of the
mean at every corner, so the run was stopped after 17 checks, every row was
taken out of ``tb/pending``, and the whole sign-off ran again on the same
layout (``runs/t15_signoff.txt``).

The project's checks on t15's final top and partition p10
(``make check-gates check-slvt check-utilization check-clock check-flat
check-scan``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gate coverage
     - PASS: 96.3% of 45,048 clk_core flops behind a regional gate, every
       enable straight from its register
   * - SLVT share
     - PASS: 0%
   * - utilization
     - PASS: 52.1% at the top, 58.3% in the partition at the start; the
       fault case failed as it must
   * - clock report (``runs/t15_clock_report.txt``)
     - FAIL: 506.7 to 696.2 ps, skew 189.5 ps, 99 sinks over 595 ps; port
       registers 544.2 to 551.5 ps pass; the latest sink is
       ``u_scheduler.msg_disable_register`` behind its two useful-skew
       buffers (684.8 ps latest on t14); both fault cases failed as they must
   * - flat timing (``runs/t15_flat_timing.txt``)
     - FAIL: setup -116.5 ps at SS in both modes (64 endpoints, the raw
       ``ring_rst_n`` into ``held_byte`` of ``u_peer_6`` and ``u_peer_7``);
       hold passes at +4.2 ps at FF; the three fault cases failed as they
       must
   * - scan flush
     - PASS: 4 partition chains (5,188 bits) and 17 top chains (52,018
       bits), 0 misses; both fault cases failed as they must

The flat timing miss is traced. The reset's bound is one core period with
``-ignore_clock_latency``. The partition's abstract carries the path as a
setup arc of ``ring_rst_n`` to ``ring_clk``, 315.8 ps at SS, which is the
delay inside the partition less its ``ring_clk`` insertion. Read flat, the
path spends 422 ps inside the partition and 33 ps of setup, 455 ps, so the
abstract reads it 139 ps early: sign-off passes the top's 603 ps to the
``u_peer_7`` pin at +21.8 ps, and the flat path misses by 116.5 ps.

The second run (``runs/t15_signoff.txt``, 65 minutes, DRC 3,920 s of it)
gives SIGNOFF PASS with 29 checks, among them slack (setup +9.7 ps at SS on
``tod[59]/D``, hold +4.2 ps at FF on ``tod[22]/D``), clocks (port registers
within 36.7 ps of the mean at every corner, against 47.1 ps), electrical (no
pin over its slew limit), DRC, LVS, routing, IR, power (142.3 mW), mutants,
gate simulation and the goals (die 111,237 um2). Its figures are written to
``runs/signoff.csv``.
