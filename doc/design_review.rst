.. ============================================================================
.. design_review.rst : faults found in the plan and their cover
.. ============================================================================

=========================
Hoist-TAE design review
=========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. A second review
of the plan added five cases (S1 to S5). The clock closure change of the top
was reviewed twice: its plan (C1 to C4), and the scripts of the new trees by a
reviewer with no part in their design (T1 to T14, section 2), and the divider's
clock gate likewise (D1 to D8, section 3). Each fault that held is listed in
the following table with its fix and the test or run that covers it. Bench runs
are named by their plusargs (``test=NAME``), as the sign-off reports them.

1. Findings
===========

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Seeds carried no occasion boundary. An occasion with no preamble left
       its grid full, later seeds were searched against the wrong grid, and
       ingest deadlocked with both grids full.
     - serious
     - seed_last ends each list, an empty seed marks an occasion without
       preambles, queue entries carry a grid tag, and a grid is released
       after its occasion's last derotation.
     - test=occasions (empty occasion, then 3 and 5 seeds, seeds before and
       after their pilots)
   * - R2
     - A synchronous core reset of the divide-by-2 register stopped axi_clk
       and froze an AXI transfer; without a reset, a four-state simulation
       left axi_clk unknown.
     - serious
     - The divider is cleared only while both resets are asserted.
     - test=core_reset (axi_clk_out toggles, AXI reads complete); four-state
       simulation tests/fourstate on the RTL (passes, and fails with the
       clear tied off); top-fourstate on the final netlist of run B03
       (passes)
   * - R3
     - Memory BIST could start during a search or ingest and overwrite the
       grids in use.
     - serious
     - A request is accepted only while the block is idle with empty grids,
       and is otherwise refused with a status bit. pil_ready and seed_ready
       stay low while BIST runs.
     - test=bist (refused mid-search, results unchanged), test=bist_fault
       (stuck-at and coupling faults), test=reset_pulse (refused with only a
       full grid); top-bist-sim on the final netlist of run B03 (passes,
       3,142 cycles)
   * - R4
     - With a plain two-register synchronizer, the ready and valid outputs
       stayed live for up to three cycles after the reset pin asserted.
     - moderate
     - Synchronizers assert asynchronously, and their outputs force the
       handshake outputs low directly.
     - test=core_reset, test=axi_reset, test=reset_pulse (a pulse shorter
       than a cycle)
   * - R5
     - A profile-window read was served only while the block was idle, so it
       hung under load, and a core reset could drop it.
     - moderate
     - Window reads use the profile memory's free cycles with a bound of 64
       core cycles, and an outstanding read completes with SLVERR on a core
       reset.
     - test=window (latency and data during searches), test=core_reset
       (SLVERR)
   * - R6
     - A lane count of 3, 5 or 6 misses 24,576 / LANES cycles, and derotation
       below four lanes left antennas without a lane.
     - serious
     - LANES = 4, which meets the search bound exactly. Counts below four are
       not built.
     - Run P01 (first synthesis cell count and lane choice); test=virus
       gives bench_candidate_cycles = 6,378 against the goal of 6,432
   * - R7
     - A phase ramp across both DMRS symbols rotates the second symbol by
       96 x 2d / N_FFT turns and can move the peak by 8 samples.
     - serious
     - The phase restarts at the first RE of every DMRS symbol, in search and
       derotation.
     - test=occasions and test=mixed cases with two DMRS symbols, checked
       exactly against the model
   * - R8
     - Partition pins on M4 and M6 run along the horizontal spine edge and
       have no slots there.
     - moderate
     - Partition pins on M5, M3 spare. The top's west and east pins on M4 and
       M6, north and south pins on M5.
     - Floorplan check in CI (pin sides and layers)
   * - R9
     - With checkerboard bumps 70.7 um apart, a stock-like mesh drops about 4%
       at 1.25 times the virus power from the bumps to the partitions alone.
     - serious
     - The budget is split 2.5% top and 0.5% partition at 1.25 times the
       virus power, and M8 and M9 form a dense continuous mesh.
     - IR run of the top grid alone: 1.20% with the estimated 21 mW per
       partition (run T02), 2.26% with the measured 39.4 mW (run T03), 1.49%
       with M7 straps every 5.4 um (run T04); sign-off ir of the partition
       0.321% against 0.4% (run P15) and of the top 1.62% against 2.0% (run
       T05)
   * - R10
     - A 4-entry pilot buffer can never show room for the 6 to 10 beats in
       flight to the far columns, so pil_ready stays low.
     - serious
     - Credit-based flow, with a counter for each stream at the west end.
     - test=backpressure (random gaps on every stream), test=queue
   * - R11
     - An exact 2:1 outline leaves a 13 um spine with about 470 horizontal
       tracks for about 1,000 crossing signals.
     - moderate
     - The outline is about 1.75:1, derived in the specification, and the
       profile bus is 16 bits wide.
     - Global route of the top with no overflow and detailed route with no
       violation (run T05)
   * - S1
     - Window data returned on the untagged prof_* port would be added into
       the eight-way combine, or delay a real point in one partition only.
     - serious
     - Window data returns on dbg_rvalid and dbg_rdata. prof_* carries
       profile points only.
     - test=window (reads during searches, every result exact)
   * - S2
     - An empty seed that arrives before its pilots released the grid at
       once, so the late pilots filled a grid that nothing released, and all
       later occasions were misaligned.
     - serious
     - An empty seed is processed in queue order and releases its grid only
       once that grid is full in all eight partitions.
     - test=occasions (empty seed sent before its pilots)
   * - S3
     - After a core reset in mid-occasion, streams that simply continue are
       left one occasion apart for ever.
     - moderate
     - The interface specification requires the FFT and the preamble detector
       to restart all streams and the seed list at a new occasion after a core
       reset.
     - test=core_reset and test=reset_pulse (sources restart, results
       exact)
   * - S4
     - The asynchronously cleared synchronizer output reached state registers,
       which could capture a reset edge inconsistently (an AXI read that never
       completes).
     - moderate
     - That output only forces port handshakes low. Logic and crossings take
       the reset through two further plain registers in the receiving domain.
     - test=core_reset (window read just before the reset), runs from
       all-ones and random starts; sign-off crossings of run B03 (4 of 4)
   * - S5
     - At n_re = 6, passes end every 6 cycles, faster than the 8-cycle
       read-modify-write of the profile memory and the 8 profile beats.
     - serious
     - A pass lasts max(n_re, 2 x LANES + 2) cycles, with zero samples in the
       gap.
     - test=short (n_re = 6)
   * - C1
     - Counted as a core_clk sink inside the 100 ps window, the divider
       register would sit near 470 ps, and its clock-to-output, the mux and
       the AXI tree would put the latest AXI register near 832 ps, over the
       715 ps limit.
     - serious
     - The divider's clock pin is the source of axi_clk, not a sink of
       core_clk. Its delay counts in axi_clk's insertion, and the flat-timing
       script leaves it out of core_clk's figures.
     - flat-timing insertion and skew per domain (run T06)
   * - C2
     - A divider tapped inside the window makes every AXI register 130 to
       160 ps later than core_clk's mean, so core_clk to axi_clk paths need
       hold buffers and axi_clk to core_clk setup loses as much.
     - serious
     - The divider stays tapped early, and the mean arrival of axi_clk's
       registers must lie within 15 ps of core_clk's (section 4.1 of the
       specification).
     - flat-timing axi_clk mean offset, at SS and FF in both modes (run T06)
   * - C3
     - The insertion budget was worked from mean latencies (305 ps to the
       pins, 253 ps inside), while the limit judges the late arrival at the
       latest sink.
     - moderate
     - Budgets in late arrival against the latest sink, SRAM clock pins
       included, and a trunk one stage shorter.
     - flat-timing insertion (run T06)
   * - C4
     - The top's trees were balanced to the view's mean insertion of
       225.9 ps, 27 ps short of the 253 ps that sign-off reports.
     - moderate
     - Traced: the view's figure was the mean of early and late arrival
       without a driver on the pin. The views now also give the late mean
       (251.8 ps) and the latest sink (274.4 ps) from the pin, driven by a
       trunk buffer, and the trees are balanced to the late mean.
     - part-abstract log of run P16, flat-timing skew (run T06)

2. Review of the clock trees
============================

The scripts of the top's new trees (tree hooks, one-corner repair sessions,
ECO stage and branch-ordered scan chains) were reviewed before their first
full run by a reviewer with no part in their design. Each finding is listed
in the following table with what became of it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Row
     - Failing case
     - Severity
     - Outcome
     - Cover
   * - T1
     - The post-tree hook stopped on two Tcl errors before any balancing
       (a partition-pin list reused as an array, a pin method that this
       OpenROAD lacks).
     - serious
     - Held. Both fixed before the first run.
     - tree stage log of run T06
   * - T2
     - The balancing loop used a fixed pad step of 15 ps against a real one
       of about 25 ps, so it overshot and could oscillate without an error.
     - serious
     - Held, and seen: a root's pad toggled for eight rounds. The step is
       25 ps, a pad is added only where it brings a branch nearer, a root
       counts its gated branches without their own pads, and every branch
       more than 15 ps off its target is listed by a warning.
     - tree stage log of run T06
   * - T3
     - A gated branch later than its target could not be pulled in, and
       nothing reported it (wide gates such as the first profile spine
       stage, 128 registers across about 300 um).
     - serious
     - Held, and worse than predicted: such branches came 145 to 385 ps
       late. A gate is copied for each column that holds its registers, a
       gate far from its registers moves to them, and a gate still late by
       more than 15 ps takes its clock from the column point. Moving roots
       to earlier trunk nets was tried and dropped, because the longer wires
       delayed every later sink by up to 100 ps.
     - tree stage log of run T06, flat-timing skew
   * - T4
     - axi_clk's five gated branches were not balanced, so the AXI skew and
       the port-register bar were at risk.
     - serious
     - Held. The AXI registers get a root of their own below the clock mux,
       and it and each AXI gate are padded to the latest of them.
     - flat-timing axi_clk skew, sign-off clocks
   * - T5
     - The one-corner split repaired hold after routing at the fast corner
       only, and slow-corner hold never.
     - moderate
     - Held. The slow sessions repair setup and hold, the fast ones hold.
     - sign-off slack at SS and FF
   * - T6
     - axi_clk_out against the core_clk mean could miss hold by 20 to 30 ps
       from the derates on the unshared clock path.
     - moderate
     - Held in the shift mode only. Output hold on axi_clk_out misses by
       30.0 ps at SS and 30.3 ps at TT there, and passes in the func mode
       (sign-off of run T06).
     - sign-off slack, port items
   * - T7
     - The centre logic split between the column 1 and column 2 trees
       shares only the trunk to the spine centre, which costs setup and hold
       on the refinement loop.
     - moderate
     - Held. A centre branch fed from the spine centre takes every register
       within 35 um of the centre channel.
     - flat timing at SS and FF
   * - T8
     - Balancing uses placement estimates only, while the partitions'
       figures come from routed views.
     - moderate
     - Held, not fixed. The routed arrivals are measured by flat timing and
       recorded against the estimate in the run record.
     - run T06 record
   * - T9
     - The ECO stage repeats the standalone incremental routing that
       crashed in run T05.
     - moderate
     - Held. The repair itself ran (slow session: setup from -20.9 to
       +6.5 ps, 32 hold buffers, 202 nets changed), but its incremental
       detailed route did not converge (576,841 violations at 30% of the
       first iteration), so it was stopped and the stage is left out of the
       build. The top was signed off as detailed routing left it.
     - ECO logs of run T06
   * - T10
     - The plan's margin of 30 ps was worked from the partition's mean, not
       its latest sink (274.4 ps).
     - minor
     - Held. Section 4.1 of the specification gives the budget against the
       latest sink.
     - flat-timing insertion
   * - T11
     - The partition's late figures were thought to include the delay of
       the buffer set to drive its clock pin (about 6 ps).
     - minor
     - Did not hold. The arrival at the pin with the driver set is 0.0 ps
       (views log of run P16), so the driver changes only the slew.
     - views log of run P16
   * - T12
     - Scan stitching at global placement and branch assignment after
       detailed placement can put a register near a column boundary in
       different branches.
     - minor
     - Held, accepted. Both use the same clock-pin position rule, and the
       placement moves between the two steps are small.
     - shift simulation of all 40 chains, sign-off hold
   * - T13
     - The enable setup miss at the occasion gate of run T05 is not
       addressed.
     - minor
     - Held in kind. The occasion gate's enable now passes, but the worst
       setup path is again a clock-gate enable: pil_valid[2] to the column
       copy of pilot[2]'s beat gate, -23.6 ps at SS (sign-off of run T06).
       Copied gates take their enable over the spine from the original's
       driver.
     - sign-off slack
   * - T14
     - A file handle was left open and one variable was unused.
     - minor
     - Held. Fixed.
     - none needed

3. Review of the divider's clock gate
=====================================

The change from the divider register's output to a clock gate on core_clk
(RTL, constraints, tree hooks, ECO edit, Liberty copies and testbench
check) was reviewed before its first full run (T12) by a reviewer with no
part in its design. The reviewer simulated the kit's models in Icarus, timed
small netlists of both dividers in OpenSTA and ran the testbench on a copy
with mutants. Each finding is listed in the following table with what
became of it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Row
     - Failing case
     - Severity
     - Outcome
     - Cover
   * - D1
     - The tree hook could accept a tap with no pad, and the probe of the
       first ECO round, which measures a pad's delay, would then stop the
       ECO.
     - moderate
     - Held. The hook accepts a tap only where at least one pad follows.
     - tree stage log of run T12
   * - D2
     - Nothing checked that both resets together stop axi_clk. A divider
       that is never set passed all 15 runs.
     - moderate
     - Held. The power-on reset now fails on any rise of axi_clk_out, or
       a level other than 0, with both resets asserted. That mutant fails
       every run (8 rises).
     - every testbench run
   * - D3
     - A pulse of both resets between two core_clk edges drops an
       axi_clk_out pulse without restarting the waveform check's count.
     - minor
     - Held. The count restarts on the asynchronous condition.
     - every testbench run
   * - D4
     - The output delay of axi_clk_out against core_clk, which is meant to
       bound how late it leaves, finds no path in OpenSTA on a port that
       carries a generated clock (old and new divider alike).
     - minor
     - Held. On run T12's final database at SS in the func mode,
       report_checks to axi_clk_out finds no path, with -path_delay max or
       min or -unconstrained, so that output delay bounds nothing. The AXI
       ports' delays are set against axi_clk_out itself, so the interface's
       paths carry its latency; how late it leaves against core_clk is not
       bounded in the SDC. Open: replacing the inert delay with a check of
       the port's latency has not been tried.
     - probe of run T12 (report_checks to axi_clk_out)
   * - D5
     - M7 straps at 2.7 um come in the same run, so a change of the results
       cannot be put to one change alone.
     - moderate
     - Accepted. The grid is judged by the drop and the divider by flat
       timing's offset, and run T12's record keeps them apart.
     - run T12
   * - D6
     - The README, the pending row, the crossing's reason, the interface
       specification and the modes section still described the old
       divider.
     - minor
     - Held. Rewritten.
     - none needed
   * - D7
     - Results of the new structure were stated before any run had
       measured them.
     - minor
     - Held. Stated as the budget, with the figures of run T12 beside it.
     - none needed
   * - D8
     - The Liberty copies were written in place, where a parallel session
       could read half a file, and the copy script was no prerequisite of
       the ECO stages.
     - minor
     - Held. Written to a temporary file and renamed, and named as a
       prerequisite.
     - none needed

4. Review of the changes after release 1.1
==========================================

The plan to clear the IR hot spots of release 1.1 and to add the
edge-result interrupt as a functional ECO was reviewed, with the release's
records, by a reviewer with no part in it (rows H1 to H7). The release
itself was then examined against its own documents (rows F1 to F10), and
the trial runs of this change added rows F11 and F12, release 1.2's build
row F13, a protocol fault found in release 1.2 row F14, and the layout of
its mend row F15. Rows H3 and H4
belong to that ECO, which has not been made. The rows of this change are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Row
     - Failing case
     - Severity
     - Outcome
     - Cover
   * - H1
     - A rule of local peaks flags every lumped node, because each SRAM of
       the partition and each partition of the top draws milliwatts at one
       node beside cells that draw microwatts. The two models also disagree:
       sign-off's u_part1 node plus the partition's own drop gives 2.0% at
       1.25 times, where the README gave 1.55% as the worst.
     - serious
     - Held. Lumped nodes are judged only on the threshold (specification,
       section 6.3). make ir-total gives both totals per rail and instance
       and judges the worse, and the README gives both.
     - ir-total on run B03's sign-off (lumped 1.986% VDD at u_part1, spread
       1.616% VSS at u_part7), hot-spots on runs B03 and P18
   * - H2
     - Global route cannot judge these budgets in absolute terms (tree
       latency 606 ps there against 536.7 ps routed, setup 20 to 45 ps
       worse), while the margins at stake are fractions of a picosecond to
       20 ps.
     - serious
     - Held. No change of the top's grid was made, because no hot spot
       lies at the top (section 6.3). The changes inside the partition were
       judged on its routed sign-off, and the top's on routed sign-off and
       flat timing, which passed together first in run B04 (run T15:
       shift-mode FF hold; run T16: clock slew at TT, row F12).
     - sign-off of runs P18 and P19, runs T15, T16 and B04
   * - H5
     - A core reset after the stage that feeds the AXI event, but before
       the result reaches the pin, set IRQ_STATUS[0] for a result that was
       never given, and LAST_TIM then read 0 or the aborted result.
     - serious
     - Held. The event and the data that LAST_TIM loads are taken from the
       result as given at the pins, behind the port enable. The case is in
       the concurrent requests table of the interface specification.
     - test=core_reset, which sweeps the reset over offsets -5 to +3 of the
       result's first stage on both axi_clk phases: 11 of 18 trials fail on
       release 1.1's RTL, every trial passes on this RTL
   * - H6
     - CAND_COUNT was documented as counting since the last core reset,
       but the AXI reset alone also clears it.
     - moderate
     - Held. The register map and reset table now say that it counts since
       the later of the two resets. The RTL is unchanged.
     - test=axi_reset (three results, an AXI reset alone, one more result:
       CAND_COUNT reads 1)
   * - H7
     - The worst strap connections of the spread model lie just inside the
       corner partitions, over the pilot grids, where a strap below M7 would
       land in all eight partitions and take the SRAM buses' tracks.
     - moderate
     - Held. The corners are not hot spots by the rule: 1.62% at most
       against 2.25% for the total, and the top's own drop there is 1.22%
       against 1.875%. No strap was added there, and the top-level remedies
       (a finer M7 pitch near the corners, a ring on M8 and M9) were not
       tried.
     - hot-spots on run B03
   * - F1
     - The README's per-rail IR figure was the spread model's alone, the
       more optimistic model for six of eight partitions.
     - serious
     - Held. Both totals are given (row H1).
     - ir-total, README
   * - F2
     - The specification's table of drops per instance gave runs T06 and
       P17, and T06 missed setup and hold.
     - moderate
     - Held. The table and the workload figures are run B03's in release
       1.1 and run B04's in release 1.2.
     - specification, sections 6.1 and 6.2
   * - F3
     - The partition's sign-off feed points assume the top's M7 at a
       10.8 um pitch, while the top has had 2.7 um since run T12.
     - moderate
     - Held. The points are kept as a sparser set, and make
       partition-feeds runs the partition's sign-off on each instance's vias
       as built and fails if any gives a larger drop.
     - partition-feeds on run B03 (1.48 to 1.62 mV against 2.18 and
       2.25 mV) and run B04 (1.13 to 1.47 mV against 1.63 and 1.66 mV)
   * - F4
     - Rows R2 and R3 still said that their final-netlist runs were not
       made.
     - minor
     - Held. They name run B03's top-fourstate and top-bist-sim.
     - rows R2, R3
   * - F5
     - The top's hand-off parasitics were never compared with sign-off's.
     - moderate
     - Held. make handoff compares them per net and corner and fails on
       any difference above 0.01%. On run B03 the files are equal in every
       net, and the worst slacks read with each are equal.
     - handoff-spef and handoff-spef-timing on run B03
   * - F6
     - The hand-off Liberty of the partition was 22 to 38 ps slower at SS
       on its clock-to-output arcs than the view that the top was signed
       off with. The SDC's port load of 10 fF, which the SDC's own timing
       had reduced into the output nets' parasitics, stayed in the arcs.
     - serious
     - Held. The SDC's set_load is kept out of the model sessions of the
       hand-off and of the views. The views do not change.
     - session comparison on run B03 (each input changed alone), hand-off
       of the release build
   * - F7
     - Both Liberty models leave out the derates, so the top's sign-off
       is 25 to 69 ps optimistic at SS on the worst paths into the
       partitions.
     - moderate
     - Open. Every such path passes in flat timing, whose figures the
       README gives beside sign-off's (tightest 19.4 ps, FF hold into
       u_part6 on run B03).
     - flat timing of run B03
   * - F8
     - Hold at FF was met by 0.7 ps in sign-off and 0.4 ps in flat timing,
       at a spine register whose path has no cell to swap.
     - moderate
     - Held in part. The second ECO round's FF sessions repair hold to
       15 ps and the third round's swaps aim at 5 ps. Run T15 met FF hold in
       the functional mode by 11.5 ps but missed it in the shift mode (row
       F11). Run T16 met both in sign-off, but its third round left
       +1.9 ps (shift) and +2.9 ps (func) at pilot[5].u_credit/beat_data[35]
       in its sessions. Run B04 (release 1.2) meets FF hold by 3.8 ps
       (func) and 3.9 ps (shift) in sign-off, at pil_data[546] to
       pilot[5].u_credit/beat_data[66], and by 7.1 and 5.8 ps in flat
       timing, against 0.7 and 0.4 ps in release 1.1. Sign-off's margin is
       still below the 5 ps aimed at, and the second round's shift-mode FF
       session stopped at +12.0 ps, short of its 15 ps. The cost: the top's
       cell area grew from 5,470.4 to 5,875.3 um2 (+7.4%, not split among
       this and the other changes) and setup at SS fell from +30.0 to
       +23.5 ps. Run B05 (release 1.3) meets FF hold by 7.2 ps (func) and
       7.0 ps (shift) in sign-off, but by 1.62 ps in flat timing in the
       shift mode, on axi_clk_out after a named flavour swap of its port
       buffer in the fourth ECO round; its second round's shift-mode FF
       session stopped at +10.2 ps.
     - runs T15, T16, B04 and B05
   * - F9
     - The tree's pad-buffer names with bare brackets were escaped after
       detailed routing.
     - minor
     - Held. The tree escapes them where it names the pads, and the stage
       after detailed routing only checks that no instance name holds a
       bare bracket. The check fails on run B03's tree database (177
       names).
     - run T15
   * - F10
     - The partition's clock buffers stand 0.7 to 1.5 mV above the cells
       around them, local peaks by the rule of section 6.3 of the
       specification, though at most 0.27% at 1.25 times.
     - minor
     - Open. Centring the tree's buffers on the straps (run P19) halved the
       peaks but missed partition setup by 3.3 ps, so it stays off.
     - sign-off of runs P18 and P19
   * - F11
     - The top's clock nets below the tree's roots routed at minimum
       spacing. The second ECO round's full route laid two signal nets
       beside clknet_1_1_0_axi_clk_registers on M5: its capacitance rose
       from 22.7 to 34.9 fF with the same wire, the AXI leaf behind it
       arrived about 25 ps later at FF, and shift-mode hold into
       u_axi_registers, repaired to 15 ps, missed by 14.1 ps in sign-off.
     - serious
     - Held. Every clock net that drives buffers, inverters or partitions
       routes at the tree root's double spacing (pre_global_route.tcl), and
       nets on top-level ports route at the minimum in the ECO's routes.
       The clock nets then changed by at most 1.8 fF in the second round's
       route, and shift-mode FF hold passed in sign-off.
     - runs T15 and T16, flow/common/clock_net_caps.py
   * - F12
     - A leaf net of the tree spanned 92.3 um with its registers in two
       groups 80 um apart and routed 86 um on M2, and seven clock pins saw
       68.3 ps of slew at TT against sign-off's 60 ps. The builder times its
       wires on M5, but leaf nets route on M2 and M3.
     - serious
     - Held. post_cts.tcl splits every register leaf net wider than 80 um
       at the widest gap between its registers and gives the far group a
       copy of the driver. In run B04 it split that one net, and the
       clock slew at TT is 47.6 ps against 60 ps. The same build's tree is
       later than run T16's (row F13).
     - runs T16, T17 and B04
   * - F13
     - Release 1.2's top has three thin clock and slew margins: the core_clk
       port registers' skew at SS is 49.9 ps against 50 ps, core_clk's flat
       insertion and skew are 552.8 ps and 91.1 ps against 600 and 100 ps
       (run T16: 526.3 and 81.0 ps), and the worst slew at SS is 313.2 ps
       against 320 ps (release 1.1: 275.5 ps). The mean arrival of
       core_clk's pins is 15.4 ps later than in run T16.
     - moderate
     - Open. Every figure passes. The cause has not been traced: the leaf
       split gives seven registers one more buffer stage, and the branch
       balance that follows it may have padded the other branches, but
       neither was measured.
     - sign-off and flat timing of run B04
   * - F14
     - An AXI reset asserted between the edge that raises awready and
       wready and the handshake edge closed the pins, but the register state
       machine, which takes its reset three edges later, still performed
       the write. A BIST_CTRL write started memory BIST with no owner, so
       no done interrupt, a refused window read went to the core, and a
       refused register write drove the configuration outputs and irq
       until the reset cleared it.
     - serious
     - Fixed in the RTL and laid out in release 1.3 (run B05, SIGNOFF
       PASS at both levels). The port enable passes a two-register
       synchronizer into the AXI domain, and a transfer acts one cycle
       after its handshake only if the enable was high at the handshake
       edge. Every access is one axi_clk cycle longer.
     - test=axi_reset: 18 trials (BIST_CTRL write, IRQ_ENABLE write and a
       window read during BIST, reset in both core_clk cycles, held 1 to 6
       edges) fail on release 1.2's RTL and pass on this RTL
   * - F15
     - In the top's second ECO round of run B05, the incremental global
       route of the first session (105 hold buffers of the shift mode,
       6,215 nets to route again) stayed in maze routing for over 60
       minutes, twice, and was stopped. A full global route of that
       session's database ended with 15 gcells one track over after 30
       extra iterations, at the west edge beside the pil_data input
       buffers, where about 930 hold buffers stand within 25 by 50 um.
     - moderate
     - Held. The second round's sessions leave the guides alone and its
       route stage routes the whole top globally again (5 minutes), with
       the congestion that is left allowed, before its detailed route,
       which must end with no violation. In run B05 the global route left
       142 tracks of overflow, all within 20 um of the west edge, y = 120
       to 160 um, and the detailed route ended with no violation after 43
       iterations. The hold buffers' crowding at the west inputs is not
       mended.
     - second ECO round of run B05
