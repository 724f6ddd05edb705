.. ============================================================================
.. build_01_clean_signoff.rst : make signoff from a clean checkout
.. ============================================================================

======================================================
B01 make signoff from a clean checkout, commit d34d919
======================================================

Run B01 is one ``make signoff`` in a fresh clone of commit d34d919 with an
empty build folder, started at 19:50 beside the sign-off of run T10 and its
checks, at a lower scheduling priority (nice 5). It builds the partition,
its views and the top with all three ECO rounds, and then runs the
sign-off of both levels and every project check.

Stages compared with the earlier runs
-------------------------------------

Each finished stage was compared, by checksum, with the build of runs P17,
T06 and T08 to T10, which were made stage by stage at earlier commits. The
comparison is shown in the following table.

===========================================  ===========================  ================
Stage                                        Compared with                Result
===========================================  ===========================  ================
Partition 6_final.odb, .def, .v              run P17                      equal
Partition views: LEF, slow and fast Liberty  run P17                      equal
Partition 6_final.gds                        run P17                      differs
Top netlist 1_2_yosys.v, 1_synth.odb         run T06                      equal
Top 2_floorplan.odb to 3_place.odb           run T06                      equal
Top 4_1_cts.odb, both tree repairs, 4_cts    run T06                      equal
Top 5_1_grt.odb after its hold session       run T06                      differs
Top routed 5_2_route_drt.odb                 run T06                      equal
First ECO round's route 5_2_route_eco.odb    run T08                      equal
Second round's last session, eco2_setup      run T09                      equal
===========================================  ===========================  ================

The partition's GDS differs from run P17's only in the dates of the library
and of its 149 cell definitions (a record-by-record comparison of the two
files); every other record is equal. After global routing, the flow's own metric
line gives the same checksum for the stage as in run T06, and the hold
session's log equals run T06's line for line except for run times (same
repairs and slacks), while the database written by the session differs
in bytes.

When this record was written (02:40) the second round's route was running.
The run had not reached the third round, fill, GDS or sign-off, and no
SIGNOFF verdict of it exists. It ran in its own clone with its own build
folder, so that make signoff there could resume from the last finished
stage, but the machine was replaced before the next session and the clone
and its build folder were lost. Run B02 repeats it from an empty build
folder.
