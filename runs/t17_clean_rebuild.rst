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

Not run
-------

The checks that need no final database ran beside the flow and passed: the
reset state check (``reset_xcheck: 10 passed, 0 failed``), the six mutant
proofs (``PROOF PASS`` for each), the bump feed points on the top's grid
and the partition's reset gating, each with its fault case failing as it
must. The run was started at commit 81b8842, before the checks were given
their rows in ``tb/pending``, so its clock report will be judged without the
``clock_report`` row unless the run is taken up again at a later commit.

The session that ran it ended with the top's final stage done, after 5.1
hours of the top's stage time and 5.9 hours after the run began, while the
top's GDS, its sign-off and the checks on the final databases were running.
None of those had given a verdict. Every completed stage stays in
the run's own build folder, and a stage is rebuilt only when the hash of its
inputs changes, so the run can be taken up again from there with the same
``make -k -j3 signoff``. Its wall time is then the sum of the spans of its
parts, each given here, and ``make run-record`` gives each stage's time.
