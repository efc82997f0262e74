t12: repair on the routed top's extracted wires
================================================

Run t12 rebuilds both levels from an empty build folder. The partition
(run p10, flow of commit b073e5b) signs off again: ``signoff run
signoff/tte_peer.toml`` gives SIGNOFF PASS with 28 checks and the recorded
figures (setup +14.2 ps, hold +4.4 ps, die 10,159 um2). The top is built with
the flow of commit 08af304, whose new stage repairs the routed top on its own
extraction.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - result on t12
   * - the routed top's stage ``eco.tcl`` repairs on its extraction: the
       clock branches' pads, the quarters' and the spine's buffers and the
       outlying leaves of each top region are sized toward their aims, then
       slew, setup and hold are repaired, and the touched nets and their
       neighbours' nets are routed again, once more for each pin that the
       router finds without access (DRT-1231)
     - balancing on a global route does not converge (run t11), and no repair
       ran after routing since the three attempts of run t09
     - the stage stopped in its balance, before any repair or reroute (see
       Figures); the quarters and the spine were sized in trials, and the
       quarters' spread on extraction fell from 52.0 to 33.1 ps
   * - the tree stage keeps the branch's net when a trial pad is taken out
       again, and cuts each leaf once
     - the tree stage stopped twice on this run: the resizer kept the net in
       front of the ``msg_ports`` pad, and a leaf below two roots was cut twice
     - the tree stage ends; both fixes stay
   * - leaves that hold the tree builder's dummy loads are cut as the others
     - one always-on leaf of 104 um was left whole on run t10 and gave its far
       register 86 ps of clock slew at TT
     - the cut put that leaf's third copy at (268.4, 292.7) um, fed from a
       buffer at (264.2, 115.0) um, 178 um away; on the global route
       ``u_scheduler.peer_disable_register[0]`` came at 673.4 ps and missed
       setup from ``u_peer_0`` by 133.0 ps. Taken back in the commit after
       this run, with its reason in ``flow/top/cts.tcl``

Figures
-------

Tree stage: 56 leaf copies, 31 clock pads; the trunk's quarters read 230.0 to
241.3 ps and two of them came 11 ps early, where a pad would have put them
30 ps late. The tree stage took 32 minutes, most of it in the pads' trials,
each of which estimates every wire again.

Balance stage (``runs/t12_grt_balance.txt``): nine pads taken out or added by
run t10's bias; it planned the partitions' pins at 287.0 ps against an aim of
310.9 ps.

Global route (``runs/t12_grt.txt``): no overflow, 682,436 um of wire. Before
its repair, setup -148.7 ps and hold -138.0 ps; after it, setup -133.0 ps
(TNS -645.7 ps), hold -38.1, -57.6 and -65.4 ps at SS, TT and FF, 13 slew
pins. The setup miss is the far leaf copy above. The hold misses lie inside
the msg port (``u_msg_port.read_word[196]`` to ``read_word[99]``, -65.4 ps
at FF), from 2,474 endpoints before repair. These figures are far worse than
t11's (-22.0 ps, hold -12.2 ps at FF).

Detailed route: 0 violations after its sixth iteration and one antenna
round, in 82 minutes (4,896 s).

Extraction against the global route's estimate (``runs/t12_estimate.txt``):
setup -133.0 and -152.0 ps, hold at SS -38.1 and -27.1 ps, at TT -57.6 and
-46.4 ps, at FF -65.4 and -54.6 ps, 13 and 13 slew pins.

The repair stage (``runs/t12_eco_balance.txt``): the probe that sizes a cell
and sizes it back read the same mean, so the balance went ahead on the
extracted wires. The quarters read 259.1 to 311.0 ps and were sized toward
the latest (312.9 ps): quarter 0 to 314.9 ps, quarter 1 to 312.7 ps, quarter
3 to 307.2 ps, and quarter 2 to 281.8 ps, the most that a BUFx8 in place of
its BUFx12f gave, 31 ps short. The spine's buffer then brought the
partitions' pins from 303.2 to 288.3 ps against an aim of 283.9 ps. At the
corr branch the stage stopped: the tree stage's record names the pad nearest
the tree as the branch's driver (``u_clk_pad_89874``), and the balance stage
had taken that pad out, so the branch could not be found. No repair, reroute
or second extraction ran, and the run was not finished or signed off. The
branch must be found from its net or its sinks, not from a recorded pad.

Decision
--------

The repair stage's trials work on the routed database: a size keeps the
extracted wires, and the quarters and spine moved as the trials read them.
The stage's branch lookup must not rest on a pad that the balance stage may
take out; until that is fixed the stage stops there, as on this run, rather
than repair on a partial balance. The cut of dummy-load leaves is taken back.
A quarter that is early by more than its buffer's sizes can give needs a pad
of its own in the tree stage, whose trials now cost a full wire estimate
each.
