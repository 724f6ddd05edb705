.. ============================================================================
.. specification.rst : Hoist-TAE design specification
.. ============================================================================

=================================
Hoist-TAE design specification
=================================

Hoist-TAE finds the timing advance of every MsgA PUSCH candidate for one
32-antenna half of a base-station receiver. Two-step random access sends MsgA
PUSCH before any timing advance, so each UE's delay must be found blind. For
each candidate, the block correlates the DMRS pilots of one PUSCH occasion
against 32 delay hypotheses around the preamble's coarse delay, combines the
delay profiles of all 32 antennas, refines the peak to 1/64 sample, and
derotates the pilots by the refined delay for the equalizer.

The block is built in ASAP7 at 1.0 GHz as one partition (``tae_partition``,
four antennas and three SRAMs) placed eight times under a top level
(``hoist_tae``). The ports and registers are given in the interface
specification. This document defines the processing bit-exactly, the
schedule, the floorplan, the clocks and the power grid.

The RTL is frozen at commit 42186d7. Both levels were taken from it to GDS
and through sign-off, and none of those runs called for a change to the RTL.
A later change to the RTL must give its reason, a report, a review finding or
a failing test, in its commit message.

1. Processing
=============

The four steps of a candidate are shown in the following table. All eight
partitions run them in lockstep, because the combine adds the same delay
point from all eight, and the DMRS sequence is common to all 32 antennas.

======  ================  ===================================================
Step    Where             Operation
======  ================  ===================================================
1       Partitions        Search: 128 correlations of 4 antennas x 32 delays
2       Top               Combine of the 8 partial profiles and peak search
3       Top               Parabolic refinement to 1/64 sample
4       Partitions        Derotation of every RE by the refined delay
======  ================  ===================================================

1.1 Notation
------------

``x >>> n`` is an arithmetic right shift (rounding towards minus infinity).
Products and sums are exact in the widths given. An occasion has n_sym REs in
each of its S DMRS symbols (S = 1 or 2), so n_re = S x n_sym. RE r of the
grid is RE k = r mod n_sym of symbol s = r div n_sym. L is fft_log2, and
N_FFT = 2^L. The pilot of antenna a at RE r is (x_i, x_q), 12-bit signed.

1.2 DMRS sequence
-----------------

The DMRS symbols follow the pseudo-random sequence of 3GPP TS 38.211,
section 5.2.1, for each DMRS symbol s with c_init = CINIT{scid}_S{s}:

* x1(0) = 1, x1(n) = 0 for n = 1 to 30, x1(n+31) = x1(n+3) xor x1(n)
* x2(n) = bit n of c_init for n = 0 to 30,
  x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)
* c(n) = x1(n+1600) xor x2(n+1600)

The sign bits of RE k of symbol s are

* w = (occ_freq and k[0]) xor (occ_time and s)
* sgn_i = c(2k) xor w, sgn_q = c(2k+1) xor w

and the DMRS symbol is ((1 - 2 sgn_i) + j(1 - 2 sgn_q)) / sqrt(2).

1.3 LS conjugation
------------------

With u = 1 - 2 sgn_i and v = 1 - 2 sgn_q, each pilot is multiplied by the
conjugate DMRS symbol times sqrt(2):

* y_i = u x_i + v x_q
* y_q = u x_q - v x_i

y_i and y_q are 14-bit signed.

1.4 Phase and sine table
------------------------

A lane's phase is a 24-bit unsigned accumulator in units of 2^-24 turn. It is
0 at RE 0 of each DMRS symbol, and it advances by the lane's step at every
further RE, modulo 2^24.

The table index is t = phase[23:14], the quadrant q = t[9:8] and the offset
o = t[7:0]. The quarter-wave table holds T(m) = round(2047 sin(pi m / 512))
for m = 0 to 256. The cosine c and sine s are shown in the following table.

===  ===========  ===========
q    c            s
===  ===========  ===========
0    T(256 - o)   T(o)
1    -T(o)        T(256 - o)
2    -T(256 - o)  -T(o)
3    T(o)         -T(256 - o)
===  ===========  ===========

The rotated sample is z = y e^(j theta), 26-bit signed:

* z_i = y_i c - y_q s
* z_q = y_i s + y_q c

1.5 Search
----------

The search of one candidate is a list of 128 jobs. Job j = 32a + i correlates
antenna a with delay hypothesis d = coarse - 16 + i (i = 0 to 31). Its phase
step, as a 24-bit value, is

* step(i) = (d x 2^(25-L)) mod 2^24

which is exact because N_FFT is a power of two. The job's accumulators are

* r_i = (z_i + 1024) >>> 11, r_q = (z_q + 1024) >>> 11 (15-bit signed)
* acc_i = sum of r_i over all n_re REs, acc_q likewise (24-bit signed)

Because the phase restarts at every DMRS symbol, the two symbols of an
occasion add with a common phase for each hypothesis. The power of the job is

* p = (acc_i >>> 7)^2 + (acc_q >>> 7)^2

and the partial profile of the partition is P(i) = sum of p over its four
antennas. P(i) is below 2^31 and is stored in 32 bits.

1.6 Combine, peak and refinement
--------------------------------

The top adds the partial profiles of the eight partitions:
C(i) = sum over p of P_p(i), below 2^34. The peak k is the lowest index with
the largest C(k). The fraction f, in 1/64 sample, is found as follows.

* If k = 0 or k = 31: f = 0, and the edge flag is set.
* Otherwise num = C(k+1) - C(k-1), den = 2 (2 C(k) - C(k-1) - C(k+1)).
* If den = 0: f = 0.
* Otherwise q = floor(64 abs(num) / den), which is at most 32, and f = q with the sign of num.

The refined delay is D = (coarse - 16 + k) x 64 + f, in 1/64 sample (20-bit
two's complement). The exponent is floor(log2 C(k)), or 0 when C(k) = 0.

1.7 Derotation
--------------

Every RE of the candidate's grid is conjugated as in section 1.3 and rotated
as in section 1.4 with

* step = (D x 2^(19-L)) mod 2^24

for all four antennas, with the phase restarting at each DMRS symbol. Each
estimate is

* e_i = sat12((z_i + 2048) >>> 12), e_q likewise

where sat12 clips to the range -2048 to 2047.

2. Schedule
===========

2.1 Lanes and passes
--------------------

Each partition has LANES = 4 rotator lanes. In pass p, lane l runs job
j = p x LANES + l, so a search takes ceil(128 / LANES) = 32 passes. All lanes
of a pass see the same RE in the same cycle, so one grid read per cycle feeds
every lane, and no schedule is faster than ceil(128 / LANES) x n_re cycles.

A pass lasts n_pass = max(n_re, 2 x LANES + 2) cycles. Beats beyond n_re are
gap beats with a zero sample. The minimum of 10 cycles keeps the profile
memory's read-modify-write of a pass (2 x LANES cycles) and its two spare
cycles within the pass, so short occasions (n_re = 6 for one PRB with one
DMRS symbol) cannot overrun it. At n_re = 192 a search takes 6,144 cycles,
exactly 24,576 / LANES.

In derotation lane l takes antenna l, so one pass of n_re beats derotates
every RE of the four antennas, at the east port's rate of one RE per cycle.
Counts of fewer than four lanes are not built.

2.2 Profile memory
------------------

The profile memory (256 x 64) holds 16 candidates of 32 points. Point i of
slot n is at word 16n + i/2, with even points in bits 31:0. At the end of a
pass, the power detector reads the word of each lane's point, then writes it
back (LANES reads and then LANES writes). A lane of antenna 0 writes its power,
and the others add theirs to the stored value. When two lanes of a pass share a
word, both writes carry both new halves. A lane of antenna 3 sends the
finished point to the top on prof_*, low half first, in increasing delay
index.

A window read waits for a cycle outside the read-modify-write, which lasts 2 x
LANES cycles in each pass of at least 2 x LANES + 2.

2.3 Candidate sequence
----------------------

The top takes the oldest queue entry once its grid is full in all eight
partitions and memory BIST is not running.

* An empty seed marks the grid empty (RELEASE), after it has been filled, so
  the pilots of an occasion with no preamble are discarded in order.
* Otherwise the top sends LOAD_CAND and LOAD_STEP, 32 search passes, and then,
  after refinement, LOAD_STEP with the derotation step, the timing result
  and one derotation pass. After the last candidate of the occasion it sends
  RELEASE.

A candidate therefore takes 32 x n_pass search cycles, the tail of the last
pass, the refinement and n_re derotation cycles. At n_re = 192 the planned
figure is about 6,370 cycles between search starts, against the goal of
6,432.

2.4 Refinement loop
-------------------

The refined delay must reach all eight partitions at most 24 cycles after the
last profile point leaves a partition. The planned latency is shown in the
following table.

==========================================  ======
Step                                        Cycles
==========================================  ======
Partition pin to spine centre               2
Eight-way adder tree                        2
Peak update with the last point             1
Numerator and denominator                   2
Divider, 6 quotient bits, 2 bits a cycle    4
Offset and phase step                       2
Spine centre to partition pins              2
Total                                       15
Margin to the requirement                   9
==========================================  ======

The loop cannot be seen at the ports, so the testbench measures it from the
timing results. tim_valid leaves the top in the cycle in which the derotation
step reaches the partition pins, because both pass two spine registers.
Between two candidates of one occasion the rest of the schedule is fixed, and
the loop is the spacing of their tim_valid pulses less the cycles from the
derotation step at the pins to the last profile point of the next candidate.
These cycles are shown in the following table.

==========================================  =========================
Step outside the loop                       Cycles
==========================================  =========================
Derotation pass                             n_re
Sequencer idle, next candidate taken        1
LOAD_CAND and LOAD_STEP beats               2
Search passes                               32 x n_pass
Pin register and control pipeline           9
Pass end to the first profile beat          8
Seven further profile beats                 7
Total                                       32 x n_pass + n_re + 27
==========================================  =========================

The first candidate of an occasion waits for its grid, which no port marks,
so it is not measured. A late seed or grid can only lengthen the spacing. A
cycle added outside the loop, in the sequencer's schedule or between the
partition pins and the profile output, lengthens it too, so this table must
follow any such change.

3. Memories
===========

All 24 SRAMs are in the partitions, each behind a wrapper. The memories of
one partition are listed in the following table.

=========  ================  ====================  =========================
Instance   Macro             Size (um)             Contents
=========  ================  ====================  =========================
u_grid0    fakeram_256x128   16.72 x 84.00         Pilot grid, ping
u_grid1    fakeram_256x128   16.72 x 84.00         Pilot grid, pong
u_profile  fakeram_256x64    16.72 x 42.00         Profiles of 16 candidates
=========  ================  ====================  =========================

The grids are single-port, so ingest writes only the grid being filled and
the search and derotation read only the full one. They store raw pilots,
because the DMRS sequence depends on the candidate. The macros' read data
arrives 218 ps after the clock in their typical view, which is the only view,
so the flow and sign-off derate them by 10% and every read is registered
before use. The kit's behavioural model ORs a write into the stored word, so
the bench and the gate-level runs use the project's own model with true write
behaviour.

Memory BIST runs March C- on the three memories of every partition at once,
with all-zero and all-one words, in 10 x 256 operations.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The clocks are listed in the following table.

============  =========  ===================================================
Clock         Period     Source
============  =========  ===================================================
core_clk      1.000 ns   Port core_clk
axi_clk       2.000 ns   core_clk divided by 2, on the divider's clock gate
axi_clk_out   2.000 ns   axi_clk forwarded on port axi_clk_out
scan_clk      10.000 ns  Port core_clk in the shift mode
============  =========  ===================================================

core_clk enters on the north edge above the centre channel. Its trunk of
BUFx16f buffers about 100 um apart runs down the centre channel to the spine
centre and branches symmetrically to the four column points on the spine.
Each column point drives the clock pins of the two partitions above and below
it, which sit in the middle of each partition's spine edge.

The top's registers hang on local trees below the trunk. Each register and
clock gate belongs to the branch of its place: the nearest column point, or
the centre for those within 35 um of the centre channel, which talk to both
halves. Each branch has a root for its registers and one for its clock gates,
fed from its column point or the spine centre, and the tree builder builds
only below the roots and below each clock gate. A clock gate whose registers
lie under more than one column point has a copy for each further column, so
that no gated tree spans the spine. Every branch is then padded with BUFx4
buffers until the mean late arrival of its registers at the slow corner
matches that of the partitions' flops at its column: the late arrival at the
partition pins plus the partition's own mean late insertion from its pin.
The top's scan chains follow the branches, so that a chain passes from one
branch to another only where a group of registers ends.

axi_clk is core_clk passed by the divider's clock gate (ICGx4, LVT) on every
second rising edge. The gate's enable comes from the divide-by-2 register,
which toggles on every core_clk edge and is one of the top's core_clk
registers on its branch. The gate's clock pin is the source of axi_clk. The
budget is that the mean arrival of axi_clk's registers, with the gate and
the AXI tree, lies within 15 ps of core_clk's at SS and at FF. The tree hook
chooses the latest trunk net that is early enough and then BUFx2 pad
buffers beside the gate, on the placement estimate at the slow corner. On
the routed top, two sessions of one corner each measure the offset as flat
timing takes it, from the late arrivals of every register clock pin, and
the first ECO round lengthens or shortens the pad chain to bring the larger
of the two offsets nearest zero. Two full routes follow, so the third
round measures the offset again on the last route's extraction and sets
the pads' threshold flavours (R, L or SL, same outline and pins) to the mix
that brings the larger offset nearest zero, which changes no wire. The AXI registers' root and each AXI clock gate
are padded to the latest of them, and axi_clk_out is taken from a leaf of
the AXI registers' tree.

Up to run T10 (release 1.0), axi_clk was taken from the divide-by-2
register's output through a clock mux (AO22x1) that gave the AXI domain
core_clk in test mode. Those two x1 cells of the R flavour took 168.1 ps at
SS and 78.2 ps at FF (0.47 of it, make top-divider), while the trunk's
stages, which drive long wires whose delay does not change with the corner,
keep about 0.65 of their SS delay at FF. With the two domains balanced at
SS, axi_clk's registers came 33.1 ps before core_clk's at FF (flat timing,
runs T09, T10 and B02), against the budget of 15 ps. The gate takes the
place of both cells with one LVT cell, and the tap moves down the trunk by
the difference, whose delay keeps more of itself at FF. In the shift mode the old mux passed core_clk around the
register, so the AXI registers were clocked about 84 ps earlier than in the
functional mode and the ECO put five pad buffers on the mux's test input;
the gate passes core_clk through the same cell in both modes, and those pad
buffers are gone.

The insertion delay is judged as the late (derated) arrival at the slow
corner of the latest sink, SRAM clock pins included, from the block pin. It
is at most 600 ps on core_clk and 715 ps on axi_clk, and skew is at most
100 ps per domain over every register and SRAM clock pin of both levels. The
budget of core_clk is shown in the following table, in late arrival at the
slow corner, with the partition's figures from its views (run P17), the
top's from the placed tree of run T06, and the routed figures from flat
timing of both netlists with their parasitics (run T06).

=========================================  ===========  ==================  ===========
Segment                                    Budget       Placed T06          Routed T06
=========================================  ===========  ==================  ===========
Pin to partition pins (trunk, 5 stages)    300 ps       279.3 to 284.7 ps   --
Partition pin to its mean flop             252 ps       251.8 ps            --
Partition pin to its latest sink (SRAM)    275 ps       274.4 ps            --
Latest partition sink from the block pin   575 ps       559.1 ps            --
Latest sink of the design                  600 ps       --                  541.4 ps
Top branches about their target            +-25 ps      -21.4 to +20.0 ps   --
Skew over every sink of the domain         100 ps       --                  90.0 ps
=========================================  ===========  ==================  ===========

axi_clk is made in the top by a divide-by-2 register and a clock gate behind
a wrapper, with the waveform of the interface specification, section 1.1;
only its rising edges time anything. The divider is set only while
both resets are asserted, which closes the gate, so neither reset alone
stops axi_clk or axi_clk_out. In test mode the gate's test enable holds it
open and gives the axi_clk domain core_clk, so every register shifts on
scan_clk. Because
both domains come from one root and are phase-aligned, paths between them are
timed as ordinary paths. A one-cycle event of the core is held until the AXI
domain has sampled it.

4.2 Resets
----------

Each reset pin has a two-register synchronizer in its own domain, with
asynchronous assertion and synchronous release, built from DFFASRHQNx1 cells
that are kept out of the scan chains. Its output forces the domain's
handshake outputs low. Every register of the domain takes a synchronous reset
from two further plain registers after the synchronizer. Wherever the output
itself is needed as a level, in the other domain or to tell the AXI registers
whether the pins were open at a handshake edge, it passes a two-register
synchronizer wrapper of the receiving domain. This keeps an asynchronously
falling signal away from every state register. The AXI registers act on a
transfer one cycle after its handshake, once that synchronizer shows the
port open, so a transfer whose ready a reset pulled low is dropped. The core reset is pipelined into each partition, with the
same depth for all eight.

4.3 Modes
---------

In the functional mode (func) test_mode and scan_en are 0. In the shift mode
test_mode and scan_en are 1 and scan_clk runs at 100 MHz. Clock gates are
ASAP7 ICG cells behind a wrapper, with their test enable on scan_en, except
the divider's gate, whose test enable is test_mode. Each partition has 4
scan chains and the top has 8.

5. Floorplan
============

5.1 Partition
-------------

The partition is square, with all its pins on the spine edge, which is the
south edge in the north-row orientation. Its side is set by 53% starting
utilization: synthesized cells, taps and SRAMs over the core. The sizes are
derived in the following table from the floorplan of commit 128bcd9 (run P04).

===================================  ============
Item                                 Value
===================================  ============
Standard cells at the floorplan      4,754 um2
Taps and end caps                    60 um2
SRAMs (2 x 1,404.5 + 702.2)          3,511 um2
Total at the floorplan               8,325 um2
Core at 53%                          15,708 um2
Core side, exact                     125.3 um
Core side, on the row grid           126.36 um
Die side (1.08 um margin)            128.52 um
Starting utilization                 52.1%
===================================  ============

The core side is rounded up to 2.16 j + 1.08 um, so the rows stay on the
0.27 um grid and the north core edge lies on an M4 track, where the SRAM pins
flush with it land. The plan's estimate of 27,000 cells and a side of about
111 um was exceeded, because the four lanes alone take about 27,700 cells.

u_grid0 is flush with the west and north core edges, mirrored (MY) so that
its pins face east. u_grid1 is flush with the east and north edges (R0), its
pins facing west. The lanes sit between them, and u_profile is flush with the
north edge in the centre. Rows are cut 2.16 um around each SRAM. The 292
signal pins are on M5 along the south edge, with M3 as the spare layer,
because M4 and M6 run along that edge. The partition routes signals on M1 to
M6.

5.2 Top level
-------------

The top places the partitions in two rows of four, with the south row
mirrored about the x axis so that every spine edge faces the spine. Channels
between partitions are 10 um, against the limit of 12 um. The spine must
carry about 960 signals across the cut beside its centre: 396 pilot bits and
392 estimate bits going east, 72 profile wires, and the seeds, sequence
beats, BIST and scan. A spine of 50 um gives about 1,790 free horizontal
tracks on M4 and M6, a ratio of about 1.9 tracks for each crossing net. An
exact 2:1 outline would leave a spine of about 13 um and 470 tracks, which
cannot carry these signals, so the outline is as close to 2:1 as the spine
allows.

===================================  ============
Item                                 Value
===================================  ============
Width: 4 x 128.52 + 3 x 10 + 2 x 2   548.1 um
Height: 2 x 128.52 + 50 + 2 x 2      311.0 um
Aspect ratio                         1.76:1
===================================  ============

West pins (pilots, seeds) and east pins (estimates, timing results) sit at
the spine's ends on M4 and M6. AXI, clock and reset pins are on the north
edge above the centre channel, and test pins on the south edge below it, on
M5. The sequencer, combine, refinement and AXI registers sit at the spine
centre. Top signals route up to M7, and M8 and M9 carry only power.

6. Power grid and IR budget
===========================

Bumps lie on a 50 um grid over the whole die, with VDD and VSS alternating in
a checkerboard, so the nearest bumps of one rail are 70.7 um apart and each
feeds about 5,000 um2. Each bump lands on a 16 um square on M9. M9 (vertical)
and M8 (horizontal) carry both rails over the whole die as a dense mesh, M7
joins M8 to the partitions' M6 straps and to the spine's grid, and the
partition uses M1 and M2 rails with M5 and M6 straps. Each SRAM has its own
M5 grid onto its M4 supply pins. The M5 straps are doubled over the lanes
beside the grids, where most of the current is drawn.

Static drop is linear in the load current, so 3% at 1.25 times the virus
power equals 2.4% at the virus power that sign-off measures. The drops of the
top and the partition add, so the budget is split as shown in the following
table.

==========================================  ==================  ===============
Level                                       At virus power      At 1.25 times
==========================================  ==================  ===============
hoist_tae (bumps to partition pins, spine)  2.0%                2.5%
tae_partition (its pins to its cells)       0.4%                0.5%
==========================================  ==================  ===============

The top takes the larger share, because its bumps are far apart while the
partition is fed over its whole area from the M7 straps. The SRAM power for
IR analysis is 5 mW for each 256x128 and 3 mW for each 256x64, an estimate,
because the SRAM models carry no power.

6.1 Measured drop
-----------------

Two models give the drop of both levels at 1.25 times the virus power (make
ir-total). Sign-off's maps hold each SRAM of the partition, and each
partition of the top, as one lumped node that draws its whole current at one
point. The lumped total adds the top's drop at a partition's node to the
partition's own worst drop. The spread model draws each partition's current
over its strap connections, evenly and as the partition's own run drew it
from its feed points, and adds the worse of the two to the partition's own
worst drop. The larger of the two totals is judged against the limit. The
drops of run B05 (release 1.3) are shown in the following table, in percent
of the 0.70 V supply. Every figure rests on the estimated SRAM power
(section 6.2) and is therefore an estimate.

=========================  ==============  ==============  ==============  ==============
Where                      Spread, VDD     Spread, VSS     Lumped, VDD     Lumped, VSS
=========================  ==============  ==============  ==============  ==============
Top grid, spine alone      0.823%          0.879%          0.823%          0.879%
u_part0, both levels       1.447%          1.163%          1.108%          1.649%
u_part1, both levels       1.104%          1.203%          1.888%          1.838%
u_part2, both levels       1.079%          1.174%          1.831%          1.611%
u_part3, both levels       1.381%          1.153%          0.845%          1.613%
u_part4, both levels       1.147%          1.452%          1.334%          1.504%
u_part5, both levels       1.131%          1.121%          1.812%          1.866%
u_part6, both levels       1.110%          1.097%          1.763%          1.655%
u_part7, both levels       1.145%          1.513%          1.128%          1.454%
=========================  ==============  ==============  ==============  ==============

The lumped model is the worse one on both rails for five partitions
(u_part1, u_part2, u_part4, u_part5 and u_part6), because each partition's
39.8 mW is drawn at one node. The spread model is worse at the die's
corners, on both rails for u_part7 and on VDD for u_part0 and u_part3, where
the strap connections farthest from the bump pads lie. Sign-off's own
figures at the virus power are 1.28% for the top (u_part1) and 0.237% for
the partition (the profile SRAM), both from run B05.

The partition's sign-off feeds it at one point every 10.8 um along each M6
strap. The top's M7 straps land a via every 2.7 um, at one phase for each
column of partitions (u_part0 and u_part4, u_part1 and u_part5, and so on).
The sign-off points lie up to 1.56 um along the strap from the nearest via,
so they are a sparser set rather than a subset of any instance's. make
partition-feeds runs the partition's sign-off on each phase's vias as built
and fails if any gives a larger drop. On run B05 the four phases gave 1.13
to 1.14 mV (VDD) and 1.46 to 1.47 mV (VSS) against 1.63 and 1.66 mV at the
configured points, as on run B04 (run B03: 1.48 to 1.62 mV against 2.18 and 2.25 mV).

6.2 Virus workload
------------------

The power for IR analysis is that of the final netlist with its extracted
parasitics on the testbench's virus workload (test=virus). All eight
partitions search at once on random pilots while the pilots of the next
occasion are taken in, so every lane, the profile memory and both pilot grids
are busy in the same cycles. The activity and power of that workload are
shown in the following table. Toggle rates are the mean transitions per
core_clk cycle of the cell outputs named (make toggle-rates), and the powers
are sign-off's at the typical corner.

============================================  ================  ======
Figure                                        Value             Run
============================================  ================  ======
Workload length                               109.1 us          B04
Toggle rate of the lanes' cell outputs        0.35 per cycle    B04
Toggle rate of the lanes' flops               0.33 per cycle    B04
Toggle rate of every partition cell output    0.25 per cycle    B04
Partition power                               39.78 mW          B04
Partition SRAM power (estimate)               21.47 mW          B04
Partition clock power                         3.47 mW           B04
Top power, partitions excluded                6.14 mW           B05
Design power, eight partitions and top        324.37 mW         B05
============================================  ================  ======

The SRAM figure is sign-off's macro power, which holds the 13 mW stated
above, so every drop that rests on it is an estimate.

6.3 Hot spots
-------------

A hot spot is a point of either level's map whose drop at 1.25 times the
virus power is above 75% of its level's share (1.875% at the top, 0.375% in
the partition, and 2.25% for the total of both levels), or a standard cell
that stands more than 25% of its level's share (0.625% at the top, 0.125%
in the partition, at 1.25 times) above the median of the nodes within
10 um. The threshold keeps a quarter of each share as margin for the
estimated SRAM power and the workload. A local rise larger than that margin
would cross the threshold if its cause sat at the worst place of the field,
so it is treated as a hot spot wherever it lies. The radius is about two
strap pitches of the partition's M5 and M6 grid (5.4 um), over which the
grid smooths the field. Lumped nodes (each SRAM in the partition's map, each
partition in the top's) always stand out from the cells around them, so
they are judged by the threshold alone. The rule is applied to sign-off's
maps of both levels and to both totals of make ir-total (section 6.1) by
make hot-spots.

The hot spots of release 1.1 (run B03) are listed in the following table
with their causes, and beside them the same places in release 1.2 (run
B04), whose partition is run P18's. Drops are at the virus power, as
sign-off measures them, and a place that is no longer hot is marked so.

====================================  ====  =========  =======  ===============  ====================================
Place                                 Rail  Clause     B03      B04              Cause
====================================  ====  =========  =======  ===============  ====================================
u_profile/u_ram                       VSS   threshold  2.25 mV  1.66 mV, not     lumped SRAM node, 5.8 mW over 55 M4
                                                                hot              rails; M5 straps every 2.7 um in
                                                                                 B03, every 1.35 um in B04
u_profile/u_ram                       VDD   threshold  2.18 mV  1.63 mV, not     as above
                                                                hot
u_grid1_u_ram_clk_buffer              VSS   peak       1.51 mV  1.51 mV          SRAM clock buffer at a rail end
                                                                                 beside u_grid1, fed from one side
u_grid1_u_ram_clk_buffer              VDD   peak       1.17 mV  1.17 mV          as above
u_profile_u_ram_clk_buffer            VSS   peak       0.93 mV  0.93 mV          SRAM clock buffer beside u_profile
clkbuf_leaf_7_core_clk_regs           VSS   peak       1.35 mV  1.36 mV          BUFx12 leaf buffer between two M5
                                                                                 straps, its current on the M1 and
                                                                                 M2 rails
clkbuf_leaf_35_core_clk_regs          VSS   peak       1.20 mV  1.20 mV          as above
clkbuf_5_14__f_core_clk_regs          VDD   peak       1.21 mV  1.20 mV          as above
clkbuf_leaf_81_core_clk_regs          VDD   peak       1.16 mV  1.16 mV          as above
clkbuf_4_14__f_u_grid_read/word0_clk  VDD   peak       0.93 mV  0.93 mV          as above
====================================  ====  =========  =======  ===============  ====================================

No point of the top's map is a hot spot, in run B03 or in run B04. In
run B04 its worst node is u_part1 at 1.60% (VDD, lumped), and its highest
local rise is 2.17 mV (VSS) at clkbuf_1_0_0_axi_clk_registers, 62% of the
bar (run B03: 2.3 mV at core_clk_column_1, 66%). The spine centre
(274.2, 155.8) holds 205 clock cells (0.63 mW) and 622 registers within
20 um in run B04 (B03: 188 and 591), whose worst drop is 4.42 mV (0.79%)
and whose highest rise is 2.06 mV, so its clock buffers are not spread.
The die's corners, where the spread model's worst strap connections lie,
reach 1.51% for the total against 2.25% (B03: 1.62%). Neither total of
both levels has a hot spot, and make hot-spots lists 38 hot points in 8
places, all of them the partition's clock-buffer peaks of the table above.

The profile SRAM's node is cleared by a second set of M5 straps over it,
half a pitch from the first, which halves the strap pitch to 1.35 um and
doubles the vias onto its M4 rails. The new straps start half a pitch east
of the first set, clear of the SRAM's pins on its west edge. The partition
built with them (run P18) is compared with release 1.1 in the following
table, and so is release 1.2 (run B04), whose partition is P18's and whose
top was built again on it. The totals of P18 take the top of run B03 with
that partition.

==============================================  ================  ================  ================
Figure                                          B03               P18               B04
==============================================  ================  ================  ================
u_profile/u_ram, VSS / VDD, virus power         2.25 / 2.18 mV    1.66 / 1.63 mV    1.66 / 1.63 mV
Same, at 1.25 times                             0.401 / 0.389%    0.296 / 0.292%    0.296 / 0.292%
Worst cell of the partition, VSS / VDD          1.51 / 1.22 mV    1.51 / 1.22 mV    1.51 / 1.22 mV
Lumped total, worst, VDD / VSS                  1.986 / 1.973%    1.888 / 1.868%    1.889 / 1.869%
Spread total, worst, VDD / VSS                  1.548 / 1.616%    1.451 / 1.511%    1.447 / 1.513%
Partition setup, SS / hold, FF (sign-off)       +0.23 / +15.8 ps  +2.46 / +16.3 ps  +2.46 / +16.3 ps
Setup, SS, func / shift (ps)                    +0.23 / +7,700.2  +2.46 / +7,702.5  +2.46 / +7,702.5
Hold, SS, func / shift                          +61.9 / +61.9 ps  +62.3 / +62.3 ps  +62.3 / +62.3 ps
Hold, FF, func / shift                          +15.8 / +15.8 ps  +16.3 / +16.3 ps  +16.3 / +16.3 ps
core_clk mean insertion, SS / FF (views)        225.9 / 138.2 ps  226.0 / 138.3 ps  226.0 / 138.3 ps
core_clk port skew, SS / clock slew, TT         11.1 / 25.3 ps    10.4 / 23.4 ps    10.4 / 23.4 ps
Global route overflow, partition                0                 0                 0
Partition wire, router violations               170,006 um, 0     169,968 um, 0     169,968 um, 0
DRC, LVS (sign-off)                             clean, pass       clean, pass       clean, pass
Top setup, SS (sign-off)                        +30.0 ps          --                +23.5 ps
Top hold, SS, func / shift (sign-off)           +13.2 / +13.2 ps  --                +6.4 / +8.1 ps
Top hold, FF, func / shift (sign-off)           +0.7 / +0.7 ps    --                +3.8 / +3.9 ps
Flat setup, SS                                  +22.4 ps          --                +25.8 ps
Flat hold, FF, func / shift                     +1.1 / +0.4 ps    --                +7.1 / +5.8 ps
core_clk insertion / skew, flat, SS             536.7 / 79.7 ps   --                552.8 / 91.1 ps
axi_clk insertion / skew, flat, SS              519.1 / 42.4 ps   --                539.3 / 45.0 ps
Top port skew, SS / clock slew, TT              47.6 / 42.6 ps    --                49.9 / 47.6 ps
Top global route overflow                       0                 --                0
Top wire, router violations                     732,886 um, 0     --                739,664 um, 0
Top DRC, LVS (sign-off)                         clean, pass       --                clean, pass
==============================================  ================  ================  ================

The partition has the one clock, core_clk (scan_clk in the shift mode). The
figures of P18 are from its full sign-off (SIGNOFF PASS, 29 checks with the
function checks), those of B03 from release 1.1's and those of B04 from
release 1.2's. The top's margins moved both ways between the two releases:
hold at FF grew from 0.7 to 3.8 ps and flat hold from 0.4 to 5.8 ps, while
core_clk's insertion and skew grew by 16.1 and 11.4 ps and the port skew
stands 0.1 ps inside its 50 ps limit (section 7 and the README).

The clock buffers' local peaks are not cleared. A buffer draws its current
along the M1 and M2 rails to the nearest M5 strap, and the strap pitch in
the lanes cannot be made finer because the SRAM buses turn onto M5 between
the straps. Run P19 centred 488 of the tree's 510 buffers and inverters on
their nearest strap pair after the tree was built. That cut the cells above
the bar from 19 to 8 (VDD) and 12 (VSS), but left the SRAM clock buffer at
the rail end beside u_grid1 (1.51 mV), and the partition then missed setup
by 3.3 ps on an input port's path (pil_data[49]), which run P18 met by
2.5 ps. The change stays off (PART_CLOCK_ON_STRAPS). These peaks stand at
0.17% to 0.27% of the supply at 1.25 times, within the partition's
threshold of 0.375%.

7. Targets
==========

The design must meet the targets in the following table at both levels.
Timing is judged with extracted parasitics and 5% OCV. The insertion delay,
skew, SLVT and IR figures are taken over the whole design, the eight
partitions included.

=============================================  ===================================
Target                                         Limit
=============================================  ===================================
Setup, slow corner (SS, 0.63 V, 100 C)         met in every mode
Hold, slow and fast corners                    met in every mode
core_clk insertion delay from the block pin    600 ps at most
axi_clk insertion delay from the block pin     715 ps at most
Skew per clock domain                          100 ps at most
Static IR drop at 1.25 times virus power       3% of the supply per rail at most
SLVT cells                                     35% of all cells at most
Plain channels between partitions              12 um wide at most
=============================================  ===================================
