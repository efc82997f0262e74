t14: a round of targeted repair on the routed top
=================================================

Run t14 adds stage ``5_4_eco`` (``flow/scripts/eco.tcl`` with
``ECO_TARGETS``, ``flow/scripts/eco_targets.tcl``) after run t13c's repaired
and routed top (``5_3_eco.odb`` of commit 060a9c3), then the final stage, the
GDS, the whole top sign-off and the project's checks. The partition is run
p10's. ``5_3_eco.odb`` was not built again: the changes to ``eco.tcl`` since
t13c name the reports after the stage and add steps behind ``ECO_TARGETS``,
which stage 5.3 does not set, so its stamp was brought up to date by hand.

Causes read on t13c
-------------------

The worst paths and pins of t13c's sign-off (``runs/t13c_signoff_timing.txt``)
were read in a scratch session on t13c's database with sign-off's extracted
wires:

- setup -80.3 ps (19 endpoints): on the seven worst paths the repair's hold
  buffers hold 150 to 200 ps at SS (seven on the path into
  ``u_scheduler.peer_disable_register[2]``), while the same paths' hold slack
  at FF is 100 to 120 ps; on ``u_tod.load_strobe/D`` (-15.7 ps) six hold
  buffers follow ``tod_in_strobe`` and hold at FF is only 7.6 ps, since the
  register hangs on an always-on leaf 64 ps later than the port registers'
  mean;
- ``make check-gates`` failed: the repair put ``load_slew13917`` between
  ``u_scheduler.msg_disable_register`` and the msg gate's enable;
- the 2 clock pins over 60 ps at TT (``msg_out_data_reg[122]``, 127.4 ps) hang
  80 um from their leaf driver, whose other sinks stand within 10 um of it;
- ``u_peer_1/win_event[2]`` (120.9 ps against 60 ps) is driven by its pin
  buffer, a BUFx4 21 um away, whose net the repairs leave alone;
- hold at FF -13.1 ps: 23 scan-in hops into ``u_diff``, each a short wire.

Stage 5.4
---------

From ``reports/5_4_eco.txt`` and the stage's log (4,504 s in all)
(``build/tte_top/logs/5_4_eco.log``):

.. list-table::
   :header-rows: 1

   * - step
     - change
   * - gate enables
     - ``load_slew13917`` taken out; 11 enables straight from their registers
       and kept from the repairs
   * - port registers
     - 378 port registers read, mean 384.6 ps at the typical corner; only
       ``u_tod.load_strobe`` (448.7 ps) over the 55 ps aim, moved onto the
       port tree's leaf ``clknet_4_12_0_u_clk_ports_net9843``, 19.7 um away
   * - hold buffers
     - 38 taken out of paths that miss setup or meet it by less than 4 ps
   * - far clock sinks
     - 3 sinks over 60 um from their leaf driver, each on a BUFx4 of its own
       (a servo leaf, ``msg_out_data_reg[122]`` and the always-on leaf 25's
       ``u_scheduler.peer_disable_register[0]``)
   * - pin buffers
     - ``u_peer_1_win_event_2__pin_buffer`` from BUFx4 to BUFx16f; the
       stage's estimate still read the pin at 80.1 ps
   * - resizer
     - slew: 4 buffers on 6 nets; setup: 9 cells resized (7 by threshold), 2
       pin swaps, 1 clone; hold: 77 buffers
   * - route
     - 94 cells added or changed; 2,308 nets touched with the neighbours'
       nets, all routed again by the incremental router: 7,088 violations
       after the first pass, 0 after the last, in 52 minutes, in one
       try

Figures of the stage, before (t13c's extraction), on its estimate after the
repair, and on the new route's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - estimate
     - after
   * - setup, ps
     - -80.3
     - +5.3
     - -38.7
   * - hold SS / TT / FF, ps
     - -1.5 / -9.0 / -13.1
     - +9.6 / +10.1 / +4.1
     - +0.7 / -1.5 / -4.6
   * - slew pins
     - 3
     - 3
     - 2

The estimate is still optimistic on the path that stays: from
``u_peer_1/rpt_valid`` to ``u_scheduler.msg_disable_register/D`` the
resizer's sizes and clone read +5.3 ps, and the new route reads -38.7 ps. The
resized and cloned cells' nets are estimated from placement, and the long
nets of that path (``_51266_`` drives 18.7 fF after the route) read less on
that estimate than once routed.

Sign-off and checks
-------------------

``signoff run signoff/tte_top.toml -j 8 --record`` on t14's final top and
GDS (``runs/t14_signoff.txt``, 74 minutes, DRC 4,462 s of it): SIGNOFF FAIL,
26 checks pass, among them DRC, LVS, routing, IR, power (142.3 mW), bench,
mutants, gate simulation, crossings, equivalence and the goals (die
111,237 um2). It fails:

- slack: setup -38.7 ps on 1 endpoint, hold -1.5 ps at TT and -4.6 ps at FF
  on 1 scan-in hop; hold at SS passes, so its two rows were removed;
- clocks: port-register skew 51.9 ps at SS (``msg_out_data_reg[122]``),
  48.2 ps at TT and 50.2 ps at FF (``tod[17]``) against 47.1 ps; register
  clock slew at TT passes, so its two rows were removed;
- electrical: slew on 2 pins at SS and 1 at TT and FF, both long wires
  (``place7311/A`` 376.4 ps, ``output9735/A`` 348.5 ps against 320 ps).

``tb/pending`` now gives t14's figures for every open item.

The project's checks on t14's final top and partition p10
(``make check-gates check-slvt check-utilization check-clock check-flat
check-scan``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gate coverage
     - PASS: 96.3% of 45,048 clk_core flops behind a regional gate, every
       enable straight from its register (FAIL on t13c, the msg gate's enable
       behind ``load_slew13917``)
   * - SLVT share
     - PASS: 0%
   * - utilization
     - PASS: 52.1% at the top, 58.3% in the partition at the start; the
       utilization check's fault case failed as it must
   * - clock report (``runs/t14_clock_report.txt``)
     - FAIL: 506.6 to 684.8 ps, skew 178.1 ps; port registers 543.9 to
       551.3 ps pass; both fault cases failed as they must
   * - flat timing (``runs/t14_flat_timing.txt``)
     - FAIL: setup -117.1 ps at SS in both modes (65 endpoints in the
       functional mode, from the raw ``ring_rst_n`` into ``held_byte`` of
       ``u_peer_6`` and ``u_peer_7``), hold -4.6 ps at FF in the functional
       mode; the shift mode at FF passes. Its three fault cases failed as they
       must; on t13c the dropped-net case failed for the right reason but the
       check's own log did not say so, which is fixed in
       ``scripts/flat_timing.tcl``
   * - scan flush
     - PASS: 4 partition chains (5,188 bits) and 17 top chains (52,018
       bits), 0 misses; both fault cases failed as they must

Run t13c's final top, for comparison (the same checks, before the round):
gate coverage FAIL (the enable buffer), SLVT and utilization PASS, flat timing
FAIL with setup -116.9 ps at SS (83 endpoints in the functional mode) and hold
-13.1 ps at FF.

Why the top does not sign off yet
---------------------------------

- The round's estimate of the nets that it changes reads long nets faster
  than the new route makes them (+5.3 ps against -38.7 ps on the one path
  left).
- The resizer's repair_design does not find the two slew pins: in a scratch
  session on t14's database with sign-off's extracted wires it found 3 slew
  violations, none of them these two, and left both as they were. In the
  same session, sizing ``_44595_`` from INVx2 to INVx3 brought
  ``place7311/A`` to 316.2 ps (INVx4: 294.1 ps), while ``output9735/A``
  stayed at 344 to 354 ps with its driver at BUFx12f or BUFx24, whose own
  output slew is 19.5 ps: that pin's slew is the wire's alone, so it needs a
  repeater on the wire, not a larger driver. Neither change is in the flow
  yet.
- A far clock sink's own buffer clears its slew but makes it later: on
  ``msg_out_data_reg[122]`` about 29 ps, which breaks port-register skew at
  SS; on ``u_scheduler.peer_disable_register[0]`` the clock report's latest
  sink went from 637.0 to 684.8 ps.
- The round's port-register set, from the timing interface's paths, leaves
  out ``tod[17]``, which sign-off counts.
- Flat timing and the abstract disagree by 138 ps on the raw ring reset's
  bound through the partitions' ring node; a probable cause is the
  partition's ring_clk insertion, which the bound's ``-ignore_clock_latency``
  leaves out of the flat path, but it is not traced.
