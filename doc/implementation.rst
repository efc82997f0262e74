Implementation
==============

Latten-TTE is built in two levels. The peer partition ``tte_peer`` is
synthesized, placed, routed and streamed on its own, and the top ``tte_top``
places eight copies of it as fixed macros beside ten SRAMs. Each level has its
own stages under ``make``, each stage writes a database, and a stage runs again
only when the content of its inputs or settings changes.

Stages
------

Both levels share the stage scripts in ``flow/scripts``. The top's own
floorplan, power grid, placement and clock stages are in ``flow/top``.

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - 1 synthesis
     - ``synth.tcl``
     - ``top/synth.tcl``, partition and SRAMs as black boxes
   * - 2 floorplan, scan swap, pins, power grid
     - ``floorplan.tcl``, ``scan_swap.py``, ``pins.py``, ``pdn.tcl``
     - ``top/floorplan.py``, ``scan_swap.py``, ``top/pdn.tcl``
   * - 3 global placement, scan stitching, repair
     - ``global_place.tcl``, ``scan_stitch.py``, ``place.tcl``
     - ``global_place.tcl``, ``top/scan_stitch.py``, ``top/place.tcl``
   * - 4 clock tree and repair
     - ``cts.tcl``
     - ``top/cts.tcl``, with the planned trunk
   * - 5 global route, detailed route
     - ``global_route.tcl``, ``detail_route.tcl``
     - the same scripts, with ``top/balance.tcl`` at global route
   * - 5.3 to 5.5 extracted timing after routing, and repair rounds
     - none
     - ``eco.tcl``, with ``eco_targets.tcl`` and ``eco_ports.tcl``
   * - 5.6 ring reset trunk
     - none
     - ``eco_reset.tcl``
   * - 5.7 clock pin slew at the typical corner
     - none
     - ``eco_clock_slew.tcl``
   * - 6 fill, extraction, netlists, GDS
     - ``final.tcl``, ``stream.sh``
     - the same scripts

``make peer-final`` builds the partition to GDS and ``make top-final`` builds
the top, after the partition's abstract. ``make signoff`` builds both and runs
the ``signoff`` command on each level, then the project's own checks.
With ``make -k -j3 signoff`` the partition's sign-off and the checks that
need no final database run beside the top's stages, and ``-k`` lets every
check run when one fails. From a clean checkout at 8 threads, the partition
took 40 minutes to GDS and the top 5.1 hours through its final stage (runs p11 and t17, ``runs/t17_clean_rebuild.rst``).

Each stage depends on a stamp, the hash of its prerequisites' content and its
settings (``flow/stamp.mk``), so a stage runs again when its inputs change and
never for a date alone. Each check of ``make checks`` runs in a make of its
own, which walks the same stamps as the make that builds the stages. Until
the fix that followed run t17, every make wrote a new stamp to one shared
file, so with ``-j3`` a make could compare a stamp that another was still
writing, take it as changed and run the stage again, at the same time as
another make and into the same database. In t17 the partition's floorplan ran
three more times in this way, two of them at once; its database came out
identical each time, so the stamps after it and every later stage stayed as
they were. A copy of the partition's build folder walked by four makes at
once reran stages in each of five trials, detailed routing among them. Each
make now writes the stamp to a file of its own and moves it in whole, and
each check's make starts only once the databases that it reads are built.
The same walk then ran no stage, and ``make check-stamps`` (in ``make ci``)
repeats it on a chain of four stages, with the shared-file stamps as the
fault that must fail.

Synthesis
---------

Synthesis maps for delay at the slow corner, with Booth multipliers and
Kogge-Stone carries. Unpacked arrays are mapped to word registers before the
generic synthesis, since merged words would take one name for all their bits.
Every flop keeps the name of the register bit that it holds, so that the
sign-off's RTL comparison pairs each register with its RTL. A flop that drives
an output bus is named ``NAME_reg[N]``: named like the port's bit, it made the
port's node in an extracted SPEF ambiguous, and the reader then left the port's
load without parasitics.

Top placement
-------------

The floorplan buffers the 280 west ports in the rx buffer column. The placement
stage buffers the other data ports at the port and then drives every
partition input on the east edge, other than the clocks, from a BUFx4 of its
own at the first row east of the correlation buffers, at the pin's height. The
partition's timing views take at most 60 ps of slew at its inputs, and its east
pins face the correlation buffer column, so the nearest rows lie across it. On
run t09, repair left nets whose loads were spread over up to 120 um driving such
pins, 180 ps at ``u_peer_6/core_rst_n``. The net from each of these 312
buffers to its pin is kept from repair, which would otherwise take the buffer
out for setup.

Clock trunk
-----------

``clk_core`` enters on the top's east edge. The trunk is placed by
``flow/top/cts.tcl`` before the tree builder runs.

.. list-table::
   :header-rows: 1

   * - segment
     - cells
     - place
   * - root
     - BUFx16f
     - beside the ``clk_core`` port
   * - spine
     - BUFx16f
     - in the collector channel, at the middle of the stack
   * - quarters
     - BUFx12f, four
     - in the channel, each between the two partitions' gates that it drives
   * - partition gates
     - ICGx5, with its enable register beside it
     - in the channel at the height of each partition's ``clk_core`` pin
   * - corr, servo and msg gates
     - ICGx5, on a root of their own at the port, each clock pin driven by a BUFx12f beside the gate
     - at the middle of the region's registers
   * - enable registers' data inputs
     - BUFx6f, one for every 40 um of the straight run from the scheduler's logic
     - along that run
   * - port registers
     - BUFx12f, a root of their own at the port, and one after the ``msg`` gate
     - beside the port, and beside the gate
   * - always-on root
     - BUFx12f
     - beside the port
   * - SRAM clock pins
     - BUFx12, one for each SRAM
     - beside the pin, fed from the input net of the nearest leaf of its region

The tree builder then grows a tree under the always-on root, under each port
register root, under each of the three top regions' gates and on ``ring_clk``.
It never builds below a trunk buffer, since it skips a net that one of its own
buffer types drives, so the trunk takes BUFx16f and BUFx12f, which its list
leaves out. The SRAMs' clock pins are held off the trees while they are built,
because the tree builder would give them a macro tree of their own clocked far
from the registers.

A port register captures a ``tod_*``, ``corr_out_*`` or ``msg_*`` port, or
launches one, through at most buffers and inverters. Sign-off counts every
port budget from the mean clock arrival at these registers and holds each of
them within 47 ps of that mean, so they hang on trees of their own, the
always-on ones on one root and those behind the ``msg`` gate on another.

The corr, servo and msg gates do not hang on the spine as the plan first drew
it. Their registers lie in the collector channel and under the timestamp
buffers, close to the port, and from the spine, which must wait for the
partitions' long runs, they would arrive too late to be padded back. On their
own root at the port their gates' clocks arrive at about 100 ps (run t07, tree
stage), and their trees and pads bring their sinks to the same mean as the
partitions'.

On run t09 the trunk's long runs reached some gates' clock pins with more
slew than sign-off's 60 ps at the typical corner: 136 ps at the corr and msg
gates from the single root of the top regions, and up to 72 ps at five
partition gates from two halves that drove four gates each. The top regions'
gates therefore get a buffer beside their clock pin, and the spine drives four
quarter buffers of two gates each. The tree builder also let some clusters
along the collector channel and the east edge stretch up to 142 um, whose
leaves reached 105 ps. After the trees are built, each leaf whose registers
spread over more than the cluster diameter (40 um, half-perimeter) is cut into
runs of equal count along its longer side, and each run after the first gets
a copy of the leaf buffer fed from the same input net, so that every run sees
the same arrival at its buffer's input. A leaf with one of the tree builder's
dummy loads is left out, which on run t10 left one leaf of 104 um whose
register 66 um away (``u_scheduler.peer_disable_register[0]``) had 86 ps of
clock slew at the typical corner. Run t11 cut runs wherever one would span
more than the diameter, dummy loads left on the leaf: the copies then stood up
to 220 um from the driver of their input net, whose slew reached 409 ps, and
the always-on region spread from 452.5 to 688.6 ps. That cut was taken back.
Run t12 cut the dummy-load leaves by count like the others: the 104 um leaf's
third copy then stood at (268.4, 292.7) um, fed from a buffer at
(264.2, 115.0) um, and ``u_scheduler.peer_disable_register[0]`` came at
673.4 ps on the global route, 133.0 ps short of setup. That was taken back
too: the tree builder hangs such a leaf from far away, and its copies need a
driver of their own near them. Each leaf is cut once, since a tree below
another's root lists its leaves twice.

The enable registers stand beside their gates, far from the scheduler's logic
that feeds them. On run t09 an AND3x1 drove ``corr_disable_register`` over
66 um with 300 ps of slew, which repair left alone, and the register missed
setup by 61 ps. The stage now places a repeater on each enable register's data
input for every 40 um of the straight run, ahead of repair.

The spine's buffer stands at the middle of the strip stack, so the middle
quarters' runs are the shorter: on run t10 the sinks of partitions 2 to 5 came
25 to 39 ps before those of partitions 0, 1, 6 and 7. The stage first brings
each quarter to the latest one with pads after its quarter buffer, in front of
its two gates.

Each branch then gets pads, a chain of BUFx4 at its start, until its mean
insertion at the slow corner reaches the target: the partitions' pins aim at
545 ps less the partition's own insertion, the port registers at 545 ps, and
the top's other regions at the partitions' sinks, within 20 ps of 545 ps. The
stage measures the insertion on estimated wires and reports each group in
``reports/4_cts_latency.txt``, and records each branch's root, pads and sinks
for the global route stage.

The partition's own insertion is read from its timing view's session at the
slow corner (``abstract/reports/abstract_clock_slow.txt``), where its clock
pin switches in 60 ps with no driving cell, as the top drives it: 246.5 to
283.3 ps, mean 261.1 ps, on the routed partition of this commit. Up to run
t10 it was read from the partition's own routed report, whose SDC puts a
BUFx4 in front of the clock port, and that counted 26 ps more (mean 287.2 ps).
The top then took its partitions' sinks for 26 ps later than they came, which
is most of why they came early on t10.

The tree stage estimates clock wires as M7. On run t09 the routed msg and corr
branches came 88 and 53 ps later than that estimate, where their runs took M4
to M6 and detours around the timestamp buffers. The global route stage
therefore balances the branches again (``flow/top/balance.tcl``): it reads each
branch's mean insertion and each pad's delay on the routed wires, takes pads
out or adds them toward the same aims, and routes the changed nets. The global
route itself reads the tree builder's nets late, since they carry a
non-default rule of double spacing that its estimate does not see. Runs t09
and t10, each read on the global route and then on its extracted wires, gave
how much later each branch reads. The aims are moved by t10's figures, since
its trunk is the one that this flow keeps; t10 did not read the port registers
behind the msg gate apart, so theirs is t09's. t10's figure for the
partitions counts their own insertion from the pin (261.1 ps), as the views
time it:

.. list-table::
   :header-rows: 1

   * - branch
     - run t09 (ps)
     - run t10 (ps), used
   * - partitions' pins
     - 0
     - 27
   * - corr
     - 17
     - 0
   * - servo
     - 33
     - 20
   * - msg
     - 23
     - 23
   * - always-on
     - 23
     - 17
   * - port registers, always-on
     - 12
     - 20
   * - port registers behind the msg gate
     - 21
     - 21 (t09's)

The trunk's quarters are read on the global route too and brought to the
latest with pads in front of their buffers. Run t11 showed that none of these
biases carries from one rebuilt tree to the next: against its own global
route, extraction read the partitions' pins 17 ps later (where t10 read them
27 ps earlier), corr 10 ps later, servo 12 ps, the always-on registers 24 ps
and the port registers 21 ps earlier, and partitions 6 and 7 came 38 ps after
partitions 0 and 1, which the global route had put 14 ps apart. t11 also rounded late
branches down by up to a pad, which left the always-on registers early against
the partitions; that rule was taken back. Balancing on a global route does not
converge within the window, and the branches need their balance read on
extracted wires.

The balance is a stage of its own (``5_0_balance``), since in the global route
stage the resizer's buffer commands and the estimate after the edits failed on
this database; it edits the pads in the database. Its report
``reports/5_0_balance.txt`` gives each branch's pads, mean and aim. On run t10
(``runs/t10_balance.txt``) it changed three pads, but the extracted branches
still missed their aims by 20 to 60 ps, the partitions early and the top
regions late: the error measured on t09 did not carry to t10's rebuilt trees
(``runs/t10_clock_balance.rst``).

On run t13's routed top, read on its own extraction before any repair, the
regions' leaves spread by 88.6 ps (servo) to 219.6 ps (always-on), and the
spread comes from the tree builder's last level, not from the leaves. All
eight of the always-on tree's last-level buffers stand within 32 x 45 um
(264 to 296 um across, 94 to 139 um up), where most of its registers are,
while its leaves reach from 47 to 269 um up: 17 of its 90 leaves hang 60 to
159 um from their driver, and the farthest, ``clkbuf_leaf_25`` at (268.7,
269.2) um, takes its input at 594.4 ps against 470 ps for the near ones, so
its registers come at 731.7 to 749.5 ps. Its input net has 50 fF and, summed over its
segments, 6.4 kOhm of extracted wire; the tree stage estimated 605.1 ps
for the latest register (``runs/t13_cts_latency.txt``). The corr tree has 15
of its 67 leaves and SRAM clock buffers over 60 um from their driver, up to
99.7 um. Sizing a leaf cannot shorten its input wire. The tree builder stops
a tree when fewer than 15 leaves fall on a branch, and places a branch at the
centre of its sinks, so a few far clusters share a branch with the dense
middle. A probe of the tree stage on t13's placement with the builder's
branches placed by the region's geometry for three levels
(``-num_static_layers 3``, a scratch copy of ``flow/top/cts.tcl``, not
committed) narrowed the always-on region on the estimate from 507.9 to
605.1 ps to 521.7 to 564.0 ps, but widened servo (510.7 to 574.4 ps against
504.9 to 546.3 ps) and put 87 leaves over 60 um from their drivers, against
34, with the farthest at 122.8 um. Neither tree keeps its last level near its
leaves; a leaf far from its driver needs a driver of its own near it.

Routing and hand-off
--------------------

The partition routes signals on M2 to M6 and the top on M2 to M7. Global
routing keeps half of M2's tracks, a third of M3's and a quarter of the upper
layers' for the detailed router, and repairs on the routed estimate at the
three corners: slew at every one, setup at the slow one and hold at every one.
At the top its margins cover the estimate's error against extraction (slew
25%, setup 5 ps, hold 12 ps). Diodes are added where a wire breaks the
antenna rule, and the detailed router runs again until no net is over it.
After routing, the rows are filled with filler cells only, since decap cells
added after routing can break spacing to the routed wires.

At the top, the stage ``eco.tcl`` follows the detailed route. It extracts the
routed wires in a session of its own (``extract.tcl``), since extraction drops
the router's patches from the database in memory: on run t09 the stage wrote
its database after extracting, and sign-off found 9,909 M2 minimum-area and
about 5,200 spacing violations and 15 wires missing from the GDS, which the
same layout written before extraction does not have (run t09b: routing, LVS
and DRC pass). It reads the extracted wires at each corner and writes the global route's figures
beside the extracted ones in ``reports/5_3_estimate.txt``. On run t09 the
estimate came within 8 ps of extraction at every corner (setup -63.8 against
-69.5 ps, hold at FF -32.6 against -26.9 ps, 21 against 18 slew pins).

The stage then repairs on the extracted wires (``ECO_REPAIR=1``). Three
attempts on the routed top of run t09 failed:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - repair, reroute of the touched nets only
     - 137 cells, 287 nets; the router lost the pin access of untouched nets
       (``pin not visited``) and stopped on its connectivity check
   * - threshold swaps only, which keep every footprint
     - the timer stopped (signal 11)
   * - repair, reroute of the touched nets and their neighbours' nets
     - 110 cells, 2,383 nets; the router stopped after 46 minutes on a pin of an
       untouched cell with no access point (DRT-1231, ``u_diff.t4_sum[58]/D``)

The stage keeps the third way and adds what the third attempt lacked: where
the router stops on a pin with no access point, that pin's net loses its
wires too and the route runs again, up to three times, after which every
signal wire is taken off and the design routes again on the kept guides. The
router's log of each try is ``reports/5_3_eco_route.log``. In order, the stage:

#. sizes the clock branches' pads toward their aims as extraction reads them
   (``flow/top/eco_balance.tcl``). A size keeps the pad's nets and their
   extracted wires, so every trial is timed on the routed parasitics; the
   quarters' and the spine's own buffers are sized after their pads. The
   aims are the tree stage's, with no bias: extraction is what sign-off
   reads. Then each top region's leaf buffers whose registers arrive more
   than 20 ps from the region's aim are sized toward it, as long as their
   registers' clock slew at SS stays within 70 ps or what it was
   (``reports/5_3_balance.txt``). Before any of this, one cell is sized and
   sized back: if its branch then reads differently, a size change has lost
   the wires' parasitics and no balance is made. In a scratch session on the
   tree stage's database with placement-estimated wires, which drop a net's
   parasitics on each change, the branch read 247.1 ps after the change and
   back against 359.4 ps, and the balance stood down; with the extraction read,
   a leaf of the routed partition sized to BUFx2 (336.5 ps) and back read
   the arrival that it read before (289.9 ps);
#. repairs slew and capacitance with a 10% margin, setup at SS to 8 ps and
   hold at every corner to 8 ps, which leaves room for the few picoseconds
   that a new route moves;
#. legalizes only the added and resized cells, counts the nets that they
   touch and the nets of every cell within 0.5 um of them, and takes the
   wires off those nets; with ``ECO_REROUTE_ALL``, which the top sets, every
   signal wire goes and the whole top routes again on the kept guides;
#. extracts the repaired layout and reports the figures before and after,
   the cells changed, the pads sized, the nets rerouted and the router's
   tries (``reports/5_3_eco.txt``).

On run t12 (``runs/t12_routed_eco.rst``) the stage balanced the trunk's
quarters and spine on the extracted wires, then stopped at the corr branch:
the tree stage's record names the pad nearest the tree as a region's driver,
and the balance stage takes a late region's pads out from that end. Where that
pad is gone, the branch's pads are now the record's pads that the database
still holds, in their order. Run t12b ran the stage alone with that lookup on
t12's routed database (``runs/t12b_eco_balance.txt``): every branch was read
and balanced, and 339 of 597 leaves were sized, which narrowed the servo
region's spread from 111.5 to 57.1 ps and the msg region's from 142.8 to
84.6 ps. A region's pads could not bring it later: corr stayed at 525.1 ps
and servo at 526.1 ps against an aim of 549.4 ps, since a pad that drives one
other pad is slowest at BUFx4 (in a scratch session on t12, the corr pad
nearest the tree put the latest of 41 corr sinks 5 ps earlier at BUFx2
and 10 ps earlier at BUFx3). With
the repair, 703 cells changed and 12,559 nets lost their wires, far from the
tens of nets that an ECO should touch; the router took 2 hours for two
iterations, from 18,433 to 993 violations, and then stopped on a pin with no
access point, ``u_diff.summary_held\[7\]\[40\]/SI``. The stage then failed
to find that pin, because the router's log keeps the database's escapes and
the stage removed them; it now looks the name up as written first.

Since then the stage routes the whole top again after its repair. Run t13b
routed t13's repaired top to 0 violations and then stopped: OpenROAD's
``tee`` passes a braced command on unsubstituted, so the router was given
its report's path as literal text. The command is now built as a list, and
the repaired design is written before the route. Run t13c, the same stage
again, ran to its end for the first time (``runs/t13c_routed_repair.rst``):
892 cells changed, 263 clock cells sized, 15,221 nets touched, every net
routed again with 0 violations in about 95 minutes. Its repair did not hold
on the new route's extraction: setup went from -46.1 to -80.3 ps, where the
repair's estimate read +3.3 ps, and hold at FF from -27.8 to -13.1 ps; eight
of its 466 hold buffers sit on the worst setup path. The slew pins fell from
14 to 3, and the output budgets and the shift-mode reset bound pass. Open: the
repair is judged on an estimate that the new route does not keep, the leaves'
sizing moves too many cells for a repair after routing, and the far leaves of
the regional trees (Clock trunk) need drivers of their own.

A second stage, ``5_4_eco``, runs ``eco.tcl`` again on the repaired and routed
top as a round of targeted repair (``ECO_TARGETS``), without the clock balance.
Up to run t18 it routed only the nets that it touched and the nets of cells
within 0.5 um of its changes. On run t19 that route stopped on a pin with no
access point (DRT-1231) in its third pass, and its second try stayed at 330
violations for five passes, so the stage now routes every signal net again on
the kept guides, as the first repair does. It reads the extracted
wires over an estimate from placement, so that a net that the round changes is
estimated from placement, not left with no wire at all, and a net whose pins
change gets a new name so that the extracted wires read again afterwards do
not fit it a parasitic network without its new pins. Before the resizer's own
repair, ``flow/scripts/eco_targets.tcl``:

#. takes out any buffer between a regional clock gate's enable and its
   register and keeps the enable nets from the repairs, since the
   specification wants each enable straight from its register (run t13c's
   repair put ``load_slew13917`` on the msg gate's enable, and
   ``make check-gates`` failed on it). Any other load of the enable register,
   the scan input of the next flop in its chain, moves onto a BUFx2 of its own
   (``ECO_ENABLE_BUFFER``), which the hold repair can reach. On run t19
   ``u_collector_4.beat[47]/SI`` shared the kept net of
   ``u_scheduler.peer_disable_register[4]`` and missed hold by 29.6 ps at FF;
#. moves a port register whose clock arrives more than 55 ps from the port
   registers' mean at the typical corner, as this stage reads them, onto the
   nearest leaf of the port tree of its region. Sign-off's limit is 47.1 ps
   about its own mean; the stage reads the arrivals 22 to 29 ps later than
   sign-off's typical corner and its 378 port registers' mean 13 ps later, so
   on run t13c only ``u_tod.load_strobe`` (64 ps off) moves, and
   ``msg_gate_open`` (49 ps off here, 35 ps in sign-off) stays;
#. takes out the hold buffers on paths that miss setup, or meet it by less
   than the margin, where every corner's hold slack through the buffer covers
   its delay and the margin. The resizer's ``remove_buffers`` refused the hold
   buffers on t13c's worst paths (RSZ-0097) with no constraint on them, so the
   two nets are joined by the script;
#. puts the clock sinks of a leaf that lie more than 60 um from its driver on
   a BUFx4 of their own beside them, on the leaf's own net. A copy of the leaf
   driver fed from its input net changed the input net of a whole region's
   leaves, which the estimate then read 50 to 130 ps off;
#. sizes up a partition pin buffer whose partition pin is over 54 ps of slew.

The resizer then repairs slew, setup at SS with 4 ps of margin and without
taking buffers out (joining two routed nets stopped the incremental global
route with GRT-0703 in a scratch session), and hold at every corner with
4 ps of margin.

On run t14 (``runs/t14_eco_round.rst``), the round on t13c's routed top took
out one enable buffer and 38 hold buffers, moved ``u_tod.load_strobe`` onto
the port tree, gave 3 far clock sinks a buffer each and sized one pin buffer;
the resizer added 81 buffers (77 for hold), resized 9 cells and cloned one.
94 cells changed and 2,308 nets were routed again by the incremental router,
with 0 violations in 52 minutes. Extraction read setup -38.7 ps on one
endpoint (from -80.3 ps; +5.3 ps on the round's estimate), hold +0.7, -1.5
and -4.6 ps at SS, TT and FF on one endpoint (from -1.5, -9.0 and -13.1 ps)
and 2 slew pins. Open: the estimate of the nets that a round changes is
still optimistic on long nets, the two slew pins are long wires that the
resizer's repair does not find, and the clock buffer of a far sink makes it
later, which broke sign-off's port-register skew at SS on
``msg_out_data_reg[122]``.

A third stage, ``5_5_eco``, runs the round once more on the first round's
routed top, and since run t19 routes every signal net again too, with four
changes behind settings of their own (``TOP_ECO_ROUND2_ENV``):

#. the port registers are taken as sign-off's clock check takes them
   (``ECO_PORT_RULE=timing``, ``flow/scripts/eco_ports.tcl``): every
   register on a path from a data input or to an output, the scan ports
   among them but not the resets, against the mean clock latency of all the
   clock's registers at every corner, each latency midway between early and
   late. The flow leaves ``scan_en`` free, where sign-off's functional mode
   holds it, so ``scan_en`` and ``test_mode`` are left out by name; with
   them, every scan register counted. A register more than 40 ps from the
   mean at any corner moves onto the nearest leaf, within 60 um, whose
   registers lie within 30 ps of the mean at every corner and which hangs
   below the same clock gate, so that it is clocked on the same cycles; a
   buffer of the first round that clocked it alone goes. More than 8 such
   registers stop the stage;
#. the far-sink step leaves the port registers on their leaf
   (``ECO_FAR_SKIP_PORTS``);
#. a pin over its slew limit, less 5%, gets a larger size of its driver, or,
   where none brings it under, a BUFx6f halfway along the wire that drives
   the loads at least as far out (``ECO_LOAD_SLEW_PCT``);
#. a register that misses setup, or meets it by less than the margin, gets a
   BUFx4 beside it in front of its clock pin, up to four (two up to run t19),
   read again from the
   extraction and the estimate after each, at the eight worst registers
   (``ECO_SKEW_MAX_REGISTERS``), since each trial takes about 90 s at the
   top; a buffer that leaves the hold
   slack into the register or the setup slack out of it under its margin
   goes again (``ECO_SKEW_BUFFER``).

The margins are 6 ps. On run t15 (``runs/t15_eco_round.rst``) the stage
moved ``msg_out_data_reg[122]`` and ``tod[17]`` onto leaves 3 and 7 um away,
sized one inverter, put one repeater on the 120 um wire to ``output9735/A``
and two clock buffers in front of ``u_scheduler.msg_disable_register``; the
resizer added 46 buffers (45 for hold). 51 cells changed and 1,264 nets
were routed again with 0 violations in 55 minutes. Extraction read setup
+6.3 ps, hold +9.2, +11.3 and +4.2 ps at SS, TT and FF and no slew pin, as
the round's estimate had read within 2 ps. The two clock buffers make
``u_scheduler.msg_disable_register`` the latest clk_core sink of the clock
report.

The stage ``5_6_reset``
(``flow/scripts/eco_reset.tcl``, ``TOP_RESET_ENV``), rebuilds the tree of
``ring_rst_n`` as a trunk. Each reset is bounded by one core period from its
pin to every register, clock latency ignored, and inside the partition the
path from ``ring_rst_n`` through the ring node's gating to ``held_byte``
takes 455 ps at SS with setup (run p10). The partition's abstract carries
that path as a setup arc to ``ring_clk``, which subtracts the partition's
own ``ring_clk`` insertion, so the top's sign-off reads it 139 ps early, and
only flat timing sees the whole path. The top's share is therefore at most
941 - 455 = 486 ps to every partition pin. The placement stage's slew repair
had left a chain of ten small buffers down the pin column, 603 ps to
``u_peer_7``. The stage keeps the port's buffer and the partitions' pin
buffers, removes the rest, sizes the port buffer to BUFx12f and places a
BUFx12f beside the first load past each 80 um span, each driving the loads
up to the next. It stops before routing if the estimate reaches any partition
pin after 400 ps, because the placement estimate read the trunk at about half
its routed delay on run t16. There the routed trunk reached ``u_peer_7`` at
339.5 ps, with 4 cells changed and 129 nets routed again
(``runs/t16_reset_trunk.rst``).

The last stage before the final one, ``5_7_clock``
(``flow/scripts/eco_clock_slew.tcl``, ``TOP_CLOCK_SLEW_ENV``), holds the clock
pins to sign-off's slew limit, 60 ps at the typical corner on ASAP7. The tree
builder and the repair rounds work to Liberty's limits, which bind at the slow
corner, and the rounds after routing and the reset trunk route every signal
net again, which moves the clock wires; a clean ``make signoff`` of commit
9d37863, whose last stage before the final one was ``5_6_reset``, left
``cmd_mu[12]/CLK`` and one more clock pin at 63.0 ps. The stage reads its
input's extraction and measures every register, macro, clock gate and
partition clock pin at the typical corner alone. A pin over 54 ps gets the
smallest larger size of its net's driver that brings every pin of the net
under 54 ps. Where none does and the pin is over 60 ps, a BUFx12 halfway along
the wire drives the loads at least as far out as the pin, unless the net
reaches a partition or a clock gate, whose whole region a repeater would make
later. Up to three passes run, since a larger driver loads the net ahead of
it. Where a clock net changed, the resizer repairs setup and hold with 6 ps of
margin and every signal net is routed again on the kept guides, as in the
repair rounds; otherwise the database passes on unchanged. It has not yet run
in the flow on the top's final database. Probes of it (``runs/t22_rebuild.txt``):

- on t22's detailed route of the top (``5_2_route``, before the repair rounds,
  6 threads, the stage without its setup and hold repair): 11,694 clock pins,
  the worst at 75.8 ps (``u_collector_5.write_address[1]``, the far sink that
  ``5_4_eco`` puts on a buffer of its own). It sized the always-on leaf buffer
  of ``cmd_mu[12]`` from BUFx8 to BUFx12 (59.3 to 52.4 ps), put one repeater
  in front of the far sink and left ``u_peer_4/clk_core`` at 54.4 ps behind
  its ICGx5 gate. Every net routed again with 0 violations, no clock pin was
  over 60 ps after extraction (worst 54.5 ps), and hold moved by -1.5 to
  -2.0 ps; 71 minutes;
- on t22's routed partition with an aim of 33 ps, set low so that the stage
  acts: one leaf buffer sized from BUFx16f to BUFx24, 3 hold buffers from the
  resizer, 0 router violations, hold at FF +4.4 to +4.5 ps and setup +11.8 to
  +11.0 ps. The new route moved another pin to 40.1 ps;
- the same with the stage's first rules (a repeater at any pin over the aim,
  no setup and hold repair): one repeater on a leaf of 16 registers took hold
  at FF from +4.4 to -14.9 ps behind it, which is why the repeater is kept to
  pins over the limit and the resizer repairs hold. With an aim of 26 ps,
  15 sizings and 24 repeaters left 562 router violations, both on the touched
  nets alone and after every net was routed again.

The final stage writes the netlist, the netlist with supplies, the DEF and the
database before extraction, which drops the router's patches, and then the
SPEF. It reports each clock's insertion at its sinks, which the top reads for
the partition. ``stream.sh`` merges the cells' layouts into the routed DEF,
and at the top the partition's GDS as well. The kit's SRAMs have no layout,
so their cells stay empty in the top's GDS.

The partition's abstract is its LEF and a Liberty view for each corner. Each
view is written in a session of its own, with only that corner's Liberty
loaded, from the routed database and its SPEF, with the clocks propagated and
from the functional SDC without its ``set_driving_cell``.
