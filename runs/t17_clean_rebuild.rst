p11 and t17: make signoff from a clean checkout
================================================

Runs p11 (partition) and t17 (top) are one ``make -k -j3 signoff`` in a new
clone of commit 81b8842, with a build folder of its own that started empty.
The partition's sign-off and the project's checks that need no final
database run beside the top's stages. Release 1.0 needs such a run to reach
the end, with its wall time and every verdict.

Parallel make
-------------

The same command at commit aaa0bdc stopped the top at once::

   make: *** No rule to make target 'build/tte_peer/6_final.spef', needed by 'build/tte_top/abstract/abstract.hash'.

The final stage writes the extraction, the netlists and the DEF beside its
database, but only the database had a rule, so a parallel make looked for the
extraction before the partition had been built. A sequential make had always
built the partition's sign-off first and found the file in place. Commit
81b8842 gives those side outputs an empty rule on the final database at both
levels, and the run was started again from an empty folder.

Partition
---------

Every stage ran, then ``signoff run signoff/tte_peer.toml -j 8``:
SIGNOFF PASS, with its record check passing all 17 figures against run p10's
row in ``runs/signoff.csv``. Setup is +14.185 ps at SS, hold +4.357 ps at
FF, the wire 166,515 um and the power 13.0988 mW, each exactly p10's. The
release bars, ``signoff run signoff/tte_peer.toml --release -j 4`` on the
same database (1,467 s), give SIGNOFF PASS with 27 checks
(``runs/p11_release.txt``). The lock check is not applicable in that clone,
which has no lock beside it, and ``signoff lock`` passes in the working
checkout. The mutant draw leaves the same two survivors as p10's, both
proved equivalent (``formal/mutants/peak_reduce_valid.toml`` and
``formal/mutants/peak_issue_valid.toml``).

Top
---

The top's reports are compared with the copies that runs t13 and t13c
committed. Every one is identical, so the rebuilt top follows the same path
as the databases that were carried from run to run, through the final
stage:

.. list-table::
   :header-rows: 1

   * - stage
     - report
     - against t13
   * - 4_cts
     - ``4_cts_latency.txt``
     - identical (``runs/t13_cts_latency.txt``)
   * - 5_0_balance
     - ``5_0_balance.txt``
     - identical (``runs/t13_grt_balance.txt``)
   * - 5_1_grt
     - ``5_1_grt.txt``
     - identical (``runs/t13_grt.txt``)
   * - 5_2_route
     - ``5_3_estimate.txt``, the routed top's extraction against its global
       route estimate
     - identical (``runs/t13_estimate.txt``)
   * - 5_3_eco
     - ``5_3_balance.txt`` and the stage's summary lines
     - identical to t13c's (``runs/t13c_eco_balance.txt``): 892 cells added
       or changed, 15,221 nets touched, 59,117 nets routed again with 0
       violations, setup -80.3 ps and hold -1.5 / -9.0 / -13.1 ps at SS /
       TT / FF after the stage; the one new line, ``targeted_changes 0``,
       comes from a later version of the script and reports the steps that
       this stage leaves off
   * - 5_4_eco
     - the stage's summary lines
     - as t14 (``runs/t14_eco_round.rst``): 94 cells added or changed and
       2,308 nets routed again with 0 violations, setup -80.3 ps before,
       +5.3 ps on the round's estimate and -38.7 ps after, hold +0.7 / -1.5
       / -4.6 ps at SS / TT / FF after, and 2 slew pins
   * - 5_5_eco
     - the stage's summary lines
     - as t15 (``runs/t15_eco_round.rst``): 51 cells added or changed and
       1,264 nets routed again with 0 violations, setup -38.7 ps before and
       +6.3 ps after, hold +9.2 / +11.3 / +4.2 ps at SS / TT / FF after, and
       no slew pin
   * - 5_6_reset
     - the stage's summary lines
     - as t16 (``runs/t16_reset_trunk.rst``): ``ring_rst_n`` at
       ``u_peer_7``'s pin 603.5 ps before and 339.5 ps after, 4 cells
       changed and 129 nets routed again with 0 violations, setup +6.2 ps,
       hold +7.8 / +11.2 / +4.0 ps at SS / TT / FF
   * - 6_final
     - ``6_final.txt``
     - setup +9.7 ps and hold +4.0 ps, as t16

Stage times
-----------

From each level's ``reports/runtimes.txt``, in seconds, at 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - tte_peer
     - tte_top
   * - 1_synth
     - 54
     - 60
   * - 2_1_floorplan
     - 12
     - 17
   * - 2_2_scan_swap
     - 2
     - 1
   * - 2_3_pins
     - 1
     - no stage
   * - 2_3_pdn
     - no stage
     - 74
   * - 2_4_pdn
     - 39
     - no stage
   * - 3_1_place_global
     - 101
     - 379
   * - 3_2_scan_stitch
     - 1
     - 49
   * - 3_place
     - 41
     - 98
   * - 4_cts
     - 117
     - 1,153
   * - 5_0_balance
     - no stage
     - 483
   * - 5_1_grt
     - 312
     - 3,194
   * - 5_2_route
     - 1,609
     - 2,658
   * - 5_3_eco
     - no stage
     - 3,741
   * - 5_4_eco
     - no stage
     - 2,109
   * - 5_5_eco
     - no stage
     - 2,256
   * - 5_6_reset
     - no stage
     - 1,958
   * - 6_final
     - 106
     - 199
   * - total so far
     - 2,395
     - 18,429

Taken up again
--------------

The session that started the run ended with the top's final stage done,
5.9 hours after the run began (15:56:55 to 21:55:09), while the top's GDS,
its sign-off and the checks on the final databases were running. The clone
was brought to commit 20c43a6, which changes no stage's input and gives the
clock report its row in ``tb/pending``, and the same ``make -k -j3 signoff``
took the run up again from its build folder (22:22:32 to 23:30:23, 4,071 s).
Every stamp but one matched, so no stage of either level ran again apart from
the partition's floorplan (see below); the top's GDS from the first span was
complete (``stream: wrote build/tte_top/6_final.gds``), and the rest of the
run was the two sign-off runs and the checks. ``make views`` ran beside it in
the same clone (3,831 s).

The run's wall time is the sum of its two spans, 25,565 s (7.1 hours), of
which 20,822 s are the two levels' stage times. ``make run-record`` on the
finished build folder reports every stage, both verdicts and every check
(``runs/t17_run_record.txt``).

Sign-off and checks
-------------------

``signoff run signoff/tte_peer.toml -j 8`` gave SIGNOFF PASS with 27 checks
again, and ``signoff run signoff/tte_top.toml -j 8`` gave SIGNOFF PASS with 29
checks in 2,346 s, the lock being not applicable in the clone. The top's record check
passes all 18 figures against t16's row in ``runs/signoff.csv``: setup
+9.725 ps at SS, hold +4.003 ps at FF, 576,317 um of wire and 142.27 mW,
each exactly t16's, and the static IR drop reads 1.487%. The mutant draw leaves t16's survivors
(the two reset synchronizer stages, not settled, and bit 41 of partition 5's
aborted report beat, proved equivalent).

The project's checks, from ``build/checks/verdicts``:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - seconds
   * - ``check-xcheck``
     - PASS
     - 208
   * - ``check-gates``
     - PASS
     - 22
   * - ``check-slvt``
     - PASS
     - 16
   * - ``check-scan``
     - PASS
     - 1,022
   * - ``check-clock``
     - OPEN, under the ``clock_report`` row: 507.2 to 696.6 ps, skew 189.4 ps, 356 sinks over 595 ps, as t16
     - 560
   * - ``check-flat``
     - PASS
     - 881
   * - ``check-utilization``
     - PASS
     - 10
   * - ``check-bumps``
     - PASS
     - 3
   * - ``check-mutant-proofs``
     - PASS, 6 proofs, each bad mutation refuted
     - 911
   * - ``check-reset-gating``
     - PASS
     - 3

Stamps walked at once
---------------------

In the second span the partition's floorplan ran three more times, two of
them at the same moment, and the log shows why::

   stamp: 2_1_floorplan.hash changed
   2_1_floorplan: floorplan.tcl
   mv: cannot stat 'build/tte_peer/2_1_floorplan.hash.new': No such file or directory
   stamp: 2_1_floorplan.hash changed
   2_1_floorplan: floorplan.tcl

Each check of ``make checks`` runs in a make of its own, and with ``-j3``
those makes walked the stage stamps beside the make that builds the stages.
Every make wrote its new stamp to the same file, so one compared a stamp that
another was still writing, took it as changed and ran the stage. The
floorplan's database came out byte for byte as before each time: the stamps
of the stages after it, which hash it, stayed as they were, and no later
stage ran. The results of the run stand.

The fault is not harmless in general. Four makes walking a copy of the
partition's build folder at once, five times over, reran stages in every
trial, three detailed routes into one database among them. Commit 23cd34c
writes each stamp through a file of its own and starts each check's make only
once the databases that it reads are built; the same walk then ran no stage
in five trials, and ``make check-stamps`` repeats it in ``make ci``
(``doc/checks.rst``).

Views and release bars
----------------------

``make views`` wrote and checked every view (``runs/t17_views.txt``), each
line as t16's. ``signoff run signoff/tte_top.toml --release -j 8 --out
build/signoff/top_release`` then gave SIGNOFF PASS with 29 checks in 2,273 s
(``runs/t17_release.txt``), the lock check being not applicable in the
clone. Its mutant draw leaves the same three survivors as the plain run.
With the partition's release bars from the first span
(``runs/p11_release.txt``), both levels pass the release bars from a clean
checkout.

Release 1.0 is commit 23cd34c. A read-only comparison computed every stage
stamp of both levels as that commit's flow does and compared it with this
build folder's: all 29 are equal, so a clean checkout of it builds these
databases. The same comparison with ``THREADS=4`` given found 21 of the 29
different, so it does see a changed stage.


Early views after the release
-----------------------------

In the views of release 1.0 each output's clock to output arc comes from its
latest path, so hold at an output is shown and not judged: read alone, the
model gives the output up to 90.0 ps later than the layout does at the top
(``msg_out_valid`` at SS) and 31.5 ps in the partition. Commit d5e5f6d writes
an early model beside each Liberty view, with each of those arcs moved to the
earliest path that a register launches to its output, and times every port
with the view read for setup and the early view for hold. ``make views`` at
that commit, on this run's databases (3,916 s), passes with hold at every
output within -1.2 to -0.2 ps of the layout at the top and -0.3 to -0.2 ps
in the partition, and a slow view read for hold in place of its early view
fails, as it must (``runs/t17_early_views.txt``). The other views hold the
same lines as before.
