t16: the ring reset's trunk on the routed top
=============================================

Run t16 adds stage ``5_6_reset`` (``flow/scripts/eco_reset.tcl`` with the
settings of ``TOP_RESET_ENV``, commit 61246cb) after run t15's routed top
(``5_5_eco.odb``), then the final stage, the GDS, the top's release sign-off
and the project's checks. The partition is run p10's. No earlier stage's
inputs changed, so every database before ``5_5_eco.odb`` stands as t15 left
it.

Cause read on t15
-----------------

Flat timing on t15 missed setup by 116.5 ps at SS on 64 endpoints, from the
raw ``ring_rst_n`` into ``u_ring_node.held_byte`` of ``u_peer_6`` and
``u_peer_7``. The reset is bounded by one core period (941 ps) with
``-ignore_clock_latency``. The flat path from the check's setup report:

.. list-table::
   :header-rows: 1

   * - part of the path
     - ps at SS
   * - ``ring_rst_n`` to the pin of ``u_peer_7``: the port buffer and ten
       buffers (BUFx2 to BUFx6f) in a chain down the pin column, each
       driving the next and one partition's pin buffer
     - 602.6
   * - inside the partition, pin to ``held_byte[1]/D``
     - 421.8
   * - setup of ``held_byte[1]``
     - 33.1
   * - total against 941
     - 1,057.5

The top's sign-off times the same path through the partition's abstract,
whose ``ring_rst_n`` to ``ring_clk`` setup arc (315.8 ps) is the delay inside
the partition less the partition's own ``ring_clk`` insertion, so it read
+21.8 ps. Because the bound ignores clock latency, the flat figure is the
one that holds. The partition's part is signed off in run p10 and is the same
in every copy, so the top's part has to come down to at most
941 - 455 = 486 ps at every partition pin.

The chain was the resizer's slew repair at placement. It mixes small
buffers, and each hop of about 43 um carries one partition's pin buffer,
so the last pin sits twelve cells from the port.

Stage 5.6
---------

``eco_reset.tcl`` walks the port's tree down to the partitions' pin buffers,
removes every buffer but the port's own, sizes that one to BUFx12f and places
a BUFx12f at the first load past each 80 um span, each driving the loads up
to the next. It stops before routing if the estimate reaches any partition
pin after 400 ps. From ``reports/5_6_reset.txt`` (4,466 s in all, 50 minutes
of it the detailed route):

.. list-table::
   :header-rows: 1

   * - partition pin
     - before, ps
     - estimate, ps
     - routed, ps
   * - ``u_peer_0/ring_rst_n``
     - 93.1
     - 94.3
     - 103.6
   * - ``u_peer_1/ring_rst_n``
     - 173.9
     - 92.7
     - 154.5
   * - ``u_peer_2/ring_rst_n``
     - 216.6
     - 113.9
     - 195.5
   * - ``u_peer_3/ring_rst_n``
     - 274.5
     - 117.0
     - 223.5
   * - ``u_peer_4/ring_rst_n``
     - 368.9
     - 142.4
     - 266.3
   * - ``u_peer_5/ring_rst_n``
     - 418.0
     - 137.6
     - 278.4
   * - ``u_peer_6/ring_rst_n``
     - 599.1
     - 170.2
     - 333.4
   * - ``u_peer_7/ring_rst_n``
     - 603.5
     - 166.4
     - 339.5

Nine buffers went and three BUFx12f came, beside the pin buffers of
``u_peer_2``, ``u_peer_4`` and ``u_peer_6``; the port buffer ``wire1725`` went
from BUFx4f to BUFx12f. The last trunk buffer also drives the top's ring reset
synchronizers and ring node gating beside ``u_peer_6``. 4 cells changed, and
with their neighbours' nets 129 nets were routed again: 603 violations after
the first pass, 0 after the fourth, in one try.

The placement estimate read the new trunk at half its routed delay, so the
aim of 400 ps, which left 86 ps for that, was needed. Setup and hold moved
only where neighbours' nets were routed again:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, ps
     - +6.3
     - +6.2
   * - hold SS / TT / FF, ps
     - +9.2 / +11.3 / +4.2
     - +7.8 / +11.2 / +4.0
   * - slew and capacitance pins
     - 0
     - 0

The final stage reads setup +9.7 ps and hold +4.0 ps.

Sign-off and checks
-------------------

``signoff run signoff/tte_top.toml --release -j 8`` on t16's final top at
commit 61246cb, with ``tb/pending`` empty, gives SIGNOFF PASS with 30 checks
(``runs/t16_release.txt``, 111 minutes, DRC 6,636 s of it beside the other
runs): setup +9.7 ps at SS on ``tod[59]/D``, hold +4.0 ps at FF, no pin over
its slew limit, port registers within the clock check's bound, IR 1.49%,
power 142.3 mW, DRC, LVS, routing, mutants and goals. Its record check
compared the figures with run t15's in ``runs/signoff.csv`` and found all 18
within 2%. ``signoff run signoff/tte_top.toml --only slack,routing,placement
--record`` then wrote t16's figures for the checks whose figures moved.

The project's checks on t16's final top and partition p10 (``make checks``,
which stopped at the clock report, then the checks after it with
``make -k``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset state
     - PASS: 10 of 10 control outputs known; the fault case failed as it must
   * - gate coverage
     - PASS: 96.3% of 45,048 clk_core flops behind a regional gate, every
       enable straight from its register
   * - SLVT share
     - PASS: 0%
   * - scan flush
     - PASS: 4 partition chains (5,188 bits) and 17 top chains (52,018
       bits), 0 misses; both fault cases failed as they must
   * - clock report (``runs/t16_clock_report.txt``)
     - FAIL: 507.2 to 696.6 ps, skew 189.4 ps, 356 sinks over 595 ps; port
       registers 544.2 to 551.6 ps pass; both fault cases failed as they
       must
   * - flat timing (``runs/t16_flat_timing.txt``)
     - PASS: setup +9.7 / +155.1 ps in func mode and +97.5 / +234.5 ps in
       shift mode at SS / FF, hold +4.0 ps at FF; the three fault cases
       failed as they must
   * - utilization
     - PASS: 52.1% at the top, 58.3% in the partition at the start; 60,289
       cells placed outside the rx column at the end
   * - bump feed points, reset gating
     - PASS, each with its fault case failing as it must
   * - mutant proofs
     - PASS: three survivors proved equivalent and three bad mutations
       refuted; run again after ``formal/mutants/peak_reduce_valid.toml``
       joined the list, 1,517 s

Flat timing now passes. The worst path-delay endpoint is ``core_rst_n`` into
``u_peer_0`` at +97.5 ps; every ``ring_rst_n`` path has at least +148.2 ps.

The clock report counts 257 more sinks over 595 ps than on t15. Its regions
of ``u_peer_0`` to ``u_peer_3`` came 4 to 6 ps later: in a timing session on
t15's and t16's final tops, the spine's wire to their gates
(``u_clk_spine9855`` to ``u_clk_spine_09856``) reads 62.2 fF against
60.1 fF and 138.7 ps against 132.1 ps. The new trunk runs down the same
column beside it. The check failed on t15 too, on its latest sink (696.2 ps)
and its skew (189.5 ps), which t16 leaves as they were. A shield or wider
spacing on the spine, or the trunk kept a few tracks away from it, would avoid
this; neither is done.
