.. ============================================================================
.. checks_03_ir_and_handoff_bad_inputs.rst : new checks on bad inputs
.. ============================================================================

==================================================
C03 The hot-spot, feed, name and SPEF checks
==================================================

The checks added after release 1.1 were each run on inputs that they must
reject, made from run B03's build (the clean make signoff of commit
4959f78) by copying it and changing one file. Each good input of the same
build passed. The results are shown in the following table.

=================  =====================================================  =========================================================
Check              Bad input                                              Result
=================  =====================================================  =========================================================
hot-spots          Partition VDD map cut inside a row                     exit 1, unreadable row at line 63972
hot-spots          Top VSS map with its header only                       exit 1, holds no nodes
hot-spots          Top power/instances.tsv removed                        exit 1, no input
hot-spots          A power line with "n/a" for its power                  exit 1, unreadable line 1001
hot-spots          ir_total.rpt without the top's VSS row                 exit 1, no row of top on VSS
hot-spots          ir_total.rpt with u_part1's node 1 mV higher           exit 1, the sign-off map gives 8.9410 mV
partition-feeds    One set's sign-off VSS drop raised to 2.51 mV          partition-feeds FAIL, not the worse case for feeds_0 VSS
partition-feeds    One set's sign-off report removed                      FAIL, no sign-off report
partition-feeds    Top database that does not exist                       FAIL, no database
partition-feeds    Configuration without sources                          FAIL, gives no sources.VDD
check_names        The top's tree database (4_cts.odb)                    FLW-0971, 177 instance names hold bare brackets
handoff-spef       SPEF truncated at 30 MB                                exit 2, unexpected '8 \*56256:pi' in \*CAP
handoff-spef       SPEF cut at a line boundary                            exit 2, file ends inside a net
handoff-spef       net10268's capacitance scaled by 1%                    exit 1, 1 net over the capacitance bound
handoff-spef       One net removed                                        exit 1, 1 net in one file only
handoff-spef       One stray line in a net                                exit 2, unexpected line in net
handoff-spef       SPEF that does not exist                               exit 2, no file
=================  =====================================================  =========================================================

make hot-spots on the unchanged build lists the profile SRAM's node on
both rails and eight clock buffers' peaks in the partition, and nothing at
the top (specification, section 6.3). make partition-feeds gives 1.48 to
1.62 mV for the four sets of vias as built against 2.18 and 2.25 mV at the
configured points. check_names passes on the routed database, whose names
the old stage had escaped. make handoff-spef finds the hand-off's and
sign-off's SPEF files equal in every net at SS, FF and TT.

The bench case of review row H5 was run first on release 1.1's RTL. It sweeps
a core reset over offsets -5 to +3 from the result's first stage, on both
phases of axi_clk, and compares IRQ_STATUS, CAND_COUNT and LAST_TIM with the
beats seen at the pins::

    BENCH FAIL at 6980.5 ns, cycle 6980: core reset at offset -3 (pin at 2), parity 0, tim beat not given: IRQ_STATUS 00000001, expected 00000000
    BENCH FAIL at 6980.5 ns, cycle 6980: core reset at offset -3 (pin at 2), parity 0, tim beat not given: LAST_TIM 00000000, expected 10ffe5b0

11 of 18 trials failed there (offsets -3 to +2), and all 18 pass on the
fixed RTL. A CAND_COUNT miscount cannot be read after a core reset, because
either reset clears the counter, so the case checks that it reads 0 after
each reset.

Later guards of the top's flow and of make signoff were each run once on a
bad input:

- pre_global_route.tcl on run T16's placed database (3_place.odb), which
  has no tree and so no rule to copy, stops with ``[ERROR FLW-1093] the
  tree left no non-default rule to give the clock nets``. On the tree's
  database it gives the rule to 186 nets and keeps 918 leaf nets at the
  minimum.
- signoff_checks.sh with an unknown phase (``bogus``) stops with ``unknown
  phase bogus`` and exit status 2 before it runs anything. Its top phase
  without the partition phase's count (its own FAIL line) was not run on a
  bad input, since the top phase takes about an hour.
- release_figures.py on run B03's build, whose ir-total report predates the
  lumped column, stops with ``release_figures: ir-total VDD worst`` after
  printing the figures that it could read.
