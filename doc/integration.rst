.. ============================================================================
.. integration.rst : datasheet for chip integration
.. ============================================================================

=================================
Hoist-TAE integration datasheet
=================================

Hoist-TAE (``hoist_tae``) is delivered as a hard block with its own power
mesh up to M9. The baseband SoC places two copies, one for each 32-antenna
half of the receiver. The block holds eight hardened partitions
(``tae_partition``) in two rows, with the spine and the top's logic between
them. Ports and registers are defined in the interface specification, and
the processing, clocks and floorplan in the design specification.

This is release 1.3: the design and flow of commit 662f683, built in run
B05, whose top was resumed after a stop in its second ECO round (the run's
record gives each step). Its make signoff phases gave SIGNOFF PASS at both
levels, every check of the project passed, and signoff run --release passed
at both levels on that build. Its partition is release 1.2's (run B04,
whose partition equals run P18's). Each miss that concerns the chip is
stated in the section it belongs to. Every measured figure names the run
that made it, and the top's figures are those of run B05, except where a
row names an earlier run. The records of the runs are kept with the project.

1. Outline
==========

The outline of the block is given in the following table.

=================================  ======================  ==========
Item                               Value                   Run
=================================  ======================  ==========
Die                                548.32 x 311.58 um      T02
Die area                           170,844 um2             T05
Partitions                         8, 128.52 um square     T02
Channels between partitions        10.01 um                B05
Signal layers                      M1 to M7                T05
Power-only layers                  M8, M9                  T05
Standard cells, fill and taps out  402,887 (8 x 45,298      B05, DEF
                                   + 40,503)
=================================  ======================  ==========

West pins (pilots and seeds) and east pins (estimates and timing results)
sit at the spine's ends on M4 and M6. AXI, clock and reset pins are on the
north edge above the centre channel, and test pins on the south edge below
it, on M5. The block's LEF obstructs every layer that it uses over its whole
core, so nothing of the chip is routed across it.

2. Clocks
=========

2.1 Clock root
--------------

core_clk (1.0 GHz) is shared with the FFT and the equalizer, which take it
from the same root. The FFT launches the pilots that the west port takes,
and the equalizer captures the estimates of the east port, so both ports
are synchronous to the neighbours' registers and carry no synchronizer.

axi_clk is core_clk divided by 2 inside the block by a clock gate that
passes every second edge (interface specification, section 1.1). It is
forwarded on axi_clk_out from a leaf of the AXI registers' tree. The AXI
master must run on the rising edge of axi_clk_out, and the AXI port is timed
against that edge. Neither reset
alone stops axi_clk_out (section 4). In test mode the AXI domain runs on
core_clk itself.

2.2 Insertion delay and skew
----------------------------

The clock figures of the block are shown in the following table. Insertion
delay is counted from the block's core_clk pin at the slow corner (SS,
0.63 V, 100 C). The flat figures come from the timing of both netlists with
their parasitics (make flat-timing), and the mean arrival from sign-off.

=============================================  ========  ===================  ===============
Figure                                         Limit     Measured             Run
=============================================  ========  ===================  ===============
core_clk insertion, latest register            600 ps    527.6 ps             B05, flat
axi_clk insertion, latest register             715 ps    521.0 ps             B05, flat
core_clk skew                                  100 ps    79.2 ps              B05, flat
axi_clk skew                                   100 ps    46.6 ps              B05, flat
axi_clk mean after core_clk's, SS / FF         15 ps     3.4 / -10.4 ps       B05, flat
Partition clock pins                           --        279.3 to 284.7 ps    T06, tree stage
Partitions' flops                              --        531.1 to 536.5 ps    T06, tree stage
Partition, own pin to its registers (mean)     --        251.8 ps             P17, views
Partition, own pin to its latest sink          --        274.4 ps             P17, views
Port registers from the mean                   50 ps     35.2 ps              B05, sign-off
Clock slew at the typical corner (TT)          60 ps     55.0 ps              B05, sign-off
=============================================  ========  ===================  ===============

The port budgets of section 3 count from the mean arrival of the clock at
the block's registers, not from the pin. To keep the west and east ports
aligned with the FFT and the equalizer, the chip's tree must therefore
deliver core_clk to the block's pin earlier than to the neighbours'
registers, by the block's mean insertion, about 533 ps late at SS in run
T06 (the partitions' flops). The design limit of 600 ps on the latest sink
is the figure to plan the tree with, and run B05's latest sink lies at
527.6 ps (flat timing, u_part4/u_profile/u_ram). The port registers' skew
from the mean is 35.2 ps in run B05, against sign-off's 50 ps.

The top's registers hang on branch trees fed from the trunk's column points,
each balanced to the partitions' flops at its column, so the port registers
lie within sign-off's 50 ps of the mean. The divider's clock gate is the
source of axi_clk, tapped on the trunk so that the mean arrival of axi_clk's
registers lies within 15 ps of core_clk's at SS and FF. Because the AXI
master runs on axi_clk_out, which leaves the block from the AXI registers'
tree, axi_clk's insertion is not part of the AXI budgets. axi_clk_out is
itself timed as data against core_clk (section 3), which bounds how late it
leaves the block.

3. Ports
========

3.1 Port budgets
----------------

The budgets of the functional mode are shown in the following table. Each
is the delay that the constraints leave outside the block, counted from the
clock's edge at the mean register arrival (section 2.2). The rest of the
cycle, less 30 ps of setup uncertainty, belongs to the block. Every minimum
is 0, so an input may change right at the clock's edge, and an output does
not change before it.

====================================================  ======  ===========  ========
Ports                                                 Dir     Clock        Outside
====================================================  ======  ===========  ========
pil_valid, pil_last, pil_data                         in      core_clk     350 ps
pil_ready                                             out     core_clk     350 ps
seed_valid, seed_last, seed_data                      in      core_clk     550 ps
seed_ready                                            out     core_clk     550 ps
est_valid, est_last, est_data, tim_valid, tim_data    out     core_clk     400 ps
s_axi_* inputs                                        in      axi_clk_out  1,000 ps
s_axi_* outputs, irq                                  out     axi_clk_out  1,000 ps
axi_clk_out                                           out     core_clk     500 ps
scan_in, scan_out (held static)                       in/out  core_clk     200 ps
====================================================  ======  ===========  ========

The reset pins are bounded to 1,000 ps from the pin to their synchronizers
inside the block, and have no hold requirement. In the shift mode every
port has 2,000 ps outside the block against the 10 ns scan clock. The
budgets assume the environment given in the following table.

=========================  ===============================================
Item                       Value
=========================  ===============================================
Driver of every input      BUFx4_ASAP7_75t_R
Load of every output       10 fF
Clock uncertainty          30 ps setup, 10 ps hold
On-chip variation          5% early and late on cells and nets
=========================  ===============================================

3.2 Streams
-----------

The east port has no ready, so the equalizer must accept one estimate beat
in every cycle. The pilot streams and the seed port are valid/ready. Every
occasion's pilots must be sent, including those of an occasion with no
preamble, which the preamble detector marks with one empty seed.

4. Resets and restart
=====================

core_rst_n and axi_rst_n are asynchronous and active low, and each is
synchronized in its own domain. The rules that the chip must follow are
listed in the following table. The effect of each reset alone is tabled in
the interface specification, section 1.2.

===========================================  ===============================================
Case                                         Rule
===========================================  ===============================================
Pulse width                                  Any. The block stretches every reset to the
                                             length that the interface specification
                                             gives in section 1.2.
Release                                      The domain leaves reset and raises its ready
                                             outputs within the time that the interface
                                             specification gives in section 1.2. Sources
                                             wait for ready and count no cycles.
Core reset, pilots and seeds                 The FFT and the preamble detector drop the
                                             occasion in progress and restart all eight
                                             pilot streams and the seed list at the same new
                                             occasion.
Core reset, AXI                              CAND_COUNT is cleared and the other registers
                                             keep their values. An outstanding window read
                                             completes with SLVERR, or with OKAY and its
                                             data if its response was launched in the
                                             first cycles after the assertion (interface
                                             specification, section 5.2).
AXI reset                                    Registers return to their reset values and must
                                             be written again. An outstanding window read
                                             gets no response, so the master must not wait
                                             for one.
AXI clock                                    axi_clk_out stops only while both resets are
                                             asserted.
Shift mode                                   Both resets are held released.
===========================================  ===============================================

The block matches pilots and seeds only by counting occasions. Streams that
continue across a core reset, or restart at different occasions, stay apart
by the same number of occasions for ever.

5. Bumps and supplies
=====================

The block has one supply, VDD, and its ground, VSS. It is fed from bumps on
a 50 um grid over its whole area, VDD and VSS alternating in a checkerboard,
each landing on a 16 um square on M9. The grid is centred on the die, and
the bump in the south-west corner is VDD. The nearest bumps of one rail are
70.7 um apart. M9 (vertical) and M8 (horizontal) carry both rails over the
whole die as a dense mesh, and M7 joins them to the partitions and the
spine.

The bumps and the power of the block are given in the following table.

=================================  ==============================  ==========
Item                               Value                           Run
=================================  ==============================  ==========
Bumps                              66 (11 x 6), 33 VDD, 33 VSS     T02
Bump pitch and pad                 50 um, 16 um square on M9       T02
M7 strap pitch                     2.7 um                          T12
Supply, typical                    0.70 V                          T04
Power, virus workload (TT)         324.4 mW                        B05
Power of one partition             39.78 mW                        B05
=================================  ==============================  ==========

6. IR drop
==========

The static drop is budgeted at 3% of the supply per rail at 1.25 times the
virus power, split into 2.5% for the top (bumps to the partitions' pins and
the spine) and 0.5% inside each partition. Sign-off measures the drop at the
virus power itself, where the shares are 2.0% and 0.4%. The figures start
at the bump pads, so the drop in the bumps, the package and the board is
the chip's. The measured drops are shown in the following table.

================================================  ========  ==============================  ===============
Figure                                            Limit     Measured                        Run
================================================  ========  ==============================  ===============
Partition, virus power                            0.4%      0.237% (1.66 mV)                B05, sign-off
Top, virus power                                  2.0%      1.28%                           B05, sign-off
Both levels, 1.25 times, VDD, lumped / spread     3%        1.89% u_part1 / 1.45% u_part0    B05, ir-total
Both levels, 1.25 times, VSS, lumped / spread     3%        1.87% u_part5 / 1.51% u_part7    B05, ir-total
================================================  ========  ==============================  ===============

The totals of both levels are given in two models, and the worse one is
judged. The lumped total adds sign-off's drop at the partition's single node
in the top's map to the partition's own worst drop. The spread total takes
instead the top's worst drop over the partition's strap connections, with
the partition's power spread over them evenly or as its own run draws it.
The lumped total is the worse for the partitions beside the centre channel,
and the spread total at the die's corners. The figures rest on the
estimated SRAM power, so they are estimates. Each instance's figure and the
hot spots are given in sections 6.1 and 6.3 of the design specification.

7. Test mode and scan chains
============================

The modes of the block are set by two pins, as shown in the following
table. Capture is not defined by the specification and has no constraints,
so only shift is verified.

======  =========  =======  ============================  ================
Mode    test_mode  scan_en  core_clk                      Resets
======  =========  =======  ============================  ================
func    0          0        1.0 GHz                       As needed
shift   1          1        100 MHz (scan clock)          Held released
======  =========  =======  ============================  ================

In test mode the divider's clock gate is held open and gives the AXI domain
core_clk, so every register shifts on the scan clock, and scan_en opens
every clock gate. The reset synchronizers are in no chain. Every scan flop
has an inverting output only, so each stage of a chain inverts the shifted
data.

The 40 chains are listed in the following table. Chain k of the block is
shifted in on scan_in[k] and out on scan_out[k].

===============  ======  ======================================  ================  ======
Chains           Count   Flops of                                Flops per chain   Run
===============  ======  ======================================  ================  ======
0 to 6           7       Top level, core_clk                     1,049 or 1,050    T04
7                1       Top level, AXI domain                   357               T04
8+4p to 8+4p+3   32      Partition p (0 to 7), 4 chains each     965 or 966        P10
All              40      Both levels                             38,606 in all     T05
===============  ======  ======================================  ================  ======

The shift simulation of the final netlists passes all 40 chains (run
B05). It runs without cell delays. The shift paths meet timing in sign-off
(hold +7.0 ps at the fast corner, run B05) and in flat timing of both
netlists (hold +1.62 ps at the fast corner, run B05). The flat margin is
thin: it is the output axi_clk_out, judged against the mean clock arrival
of the flat netlist's registers, after the fourth ECO round slowed its
port buffer by one threshold flavour.

8. Memory BIST through AXI4-Lite
================================

Memory BIST runs March C- on all 24 SRAMs at once. It is started and read
through the AXI4-Lite port, as defined in the interface specification,
section 5.4, whose register map (section 5.1) gives the registers' offsets.
The steps are shown in the following table.

====  ========================================================  =============================
Step  Action                                                    Register
====  ========================================================  =============================
1     Stop the pilot streams and the seeds, and let the last    STATUS bits 5:0
      candidate finish, or pulse core_rst_n. The block must     read 0
      be idle, with empty grids.
2     Enable the interrupts of BIST done and BIST refused,      IRQ_ENABLE bits 2:1
      if irq is used.
3     Write 1 to start.                                         BIST_CTRL bit 0
4     A refused request sets its status bit and interrupt,      BIST_STATUS bit 1,
      and changes nothing else. Return to step 1.               IRQ_STATUS bit 2
5     Wait for the test time given in the interface             BIST_STATUS bit 0,
      specification, section 5.4. While BIST runs, pil_ready    STATUS bit 6
      and seed_ready are 0.
6     At the end, the running bit falls and the done            BIST_STATUS bit 0,
      interrupt is set.                                         IRQ_STATUS bit 1
7     Read the fail bits, then clear the interrupts by          BIST_STATUS bits 31:8,
      writing 1 to them.                                        IRQ_STATUS
====  ========================================================  =============================

Each partition reports its three memories in its field of BIST_STATUS
(interface specification, section 5.1), and a bit set to 1 marks a failed
memory. The fail bits are held until the next start. Afterwards all grids
are empty and the profile memories hold zero. A core reset aborts BIST with
no done interrupt and keeps the last fail bits, except in the test's last
cycles, when it completes with its done interrupt (interface specification,
section 1.2). A request whose write handshake comes before a core reset's
assertion and which reaches the core after it starts nothing and changes no
bit (section 5.4). An AXI reset lets BIST complete but loses its done
interrupt, so the running bit must then be polled.

For example, the bench's fault run, with stuck-at faults in grid 1 of
partition 5 and coupling faults in every profile memory, reads BIST_STATUS
= 0x93492400, which holds the profile bit in all eight fields and grid 1 in
field 5 (run P14, at gate level).

9. Hand-off views
=================

The views of both levels are written by ``make handoff`` from each level's
routed database into ``build/handoff/tae_partition/`` and
``build/handoff/hoist_tae/``. They are not kept in the repository. The
partition is written first, because the top's Liberty embeds the partition's
Liberty. ``make handoff`` ran on the build of run B05 (commit 662f683),
after make signoff, and wrote the 13 files of each level in 3 minutes,
with each level's parasitics taken from make signoff's sign-off of that
level. Section 9.1 compares the top's with sign-off's. The views of
each level are listed in the following table.

=================================  ===================================================
File                               Contents
=================================  ===================================================
LEVEL.gds                          Layout of the final stage, the top's with the
                                   partitions merged in
LEVEL.lef                          Abstract, every used layer obstructed over the core
LEVEL_CORNER.lib                   Timing model of the functional mode, one corner
LEVEL.v                            Final netlist, flat, without physical-only cells
LEVEL_CORNER.spef                  Parasitics of the routed database, one corner
LEVEL.func.sdc, LEVEL.shift.sdc    Constraints of the two modes
LEVEL.odb                          Routed database (the flow's 6_final.odb)
manifest.txt                       Source of each file, and the annotation count
=================================  ===================================================

LEVEL is tae_partition or hoist_tae, and CORNER is one of the corners in the
following table.

=========  ===========  =======  ===========
CORNER     Kit corner   Supply   Temperature
=========  ===========  =======  ===========
slow       SS           0.63 V   100 C
fast       FF           0.77 V   0 C
typical    TT           0.70 V   25 C
=========  ===========  =======  ===========

The SRAMs have a typical view only, which is read at every corner and
derated by 10% in the constraints. The kit's SRAMs have no layout, so the
GDS holds them as empty cells.

Each Liberty file is written in an OpenROAD session of its own, because with
several corners loaded every view takes the slow corner's arcs. It is
written from the routed database with that corner's SPEF, with propagated
clocks and without port drivers or loads. A driver on the clock port would
be counted into every arc and hide hold misses at the level above. The
SDC's port load of 10 fF, once the SDC's own timing has reduced it into the
output nets' parasitics, stays in every clock-to-output arc. In the
hand-off of run B03 it made the partition's arcs 22 to 38 ps slower at SS
(12 to 19 ps at FF) than the views that the top was signed off with, which
made setup pessimistic and hold optimistic on paths launched in a
partition. The load is now kept out of the session, and with it the
hand-off's arcs equal the views' (checked on run B03's database at SS and
FF).

The models have a limit that the top inherits: write_timing_model leaves
out the derates and measures from ideal clock edges. The top derates the
clock-to-output arcs again but cannot derate a setup or hold arc, so its
sign-off on the views was 25 to 69 ps optimistic at SS on the worst paths
into the partitions (run B03). Every such path passes in flat timing, whose
tightest is 19.4 ps of FF hold into u_part6. Integration should time the
partitions' boundary paths flat, or add that margin. The
functional constraints are read as sign-off reads them, with test_mode and
scan_en held at 0, so these two pins carry no arcs in the model.

The SPEF of a corner is sign-off's own extraction where that is newer than
the routed database. Otherwise it is extracted in the session with the
kit's rules and the via resistances of the kit's RC settings, which gives
the same parasitics as sign-off. The kit has one set of extraction rules,
so the three files of a level hold the same parasitics. The netlists are
flat and many of their names hold a slash. Where a SPEF leaves such a slash
bare, as the partition's does, its header names | as the divider. The top's
files of run B03 escape every slash and keep /.
Before a model is written, every driver that has a load must be annotated
in full. Only the clock tree builder's dummy loads and unread inputs are
left without parasitics, and the manifest counts them.

The constraints source the sign-off command's sdc.tcl, which places the port
budgets at the mean register arrival. The functional constraints leave
scan_en free only in the project's own flow, which sets a variable for it,
and every other reader holds it at 0. ``make handoff`` stops with an error
on any missing input, and ends by listing every file with its size, failing
if one is missing or empty.

9.1 Parasitics against sign-off
-------------------------------

After it has written the views, ``make handoff`` compares each of the top's
three SPEF files net by net with the top's sign-off SPEF of the same corner
(SS, FF or TT), as ``make handoff-spef``. The comparison fails if either
file is missing or cannot be read to its end, if a net is in one file only,
or if a net's total capacitance or resistance differs by more than its
bound. It needs sign-off's files, so the top's sign-off must have run before
``make handoff``. Where the hand-off copied sign-off's file, the comparison
confirms the copy, and where the routed database has changed since
sign-off, it fails on every net that the change reached.

A net must match within 0.01% of its sign-off capacitance or 1 aF, whichever
is larger, and within 0.01% of its resistance or 0.01 ohm. No net may be in
one file only, because the timer takes a net without parasitics to have no
wire. Both files are extractions of one database with the same rules, and
equal extractions print equal digits, so the bound is set by the thinnest
slack rather than by rounding. The worst hold path at FF had 3.8 ps of
slack on 318.9 ps of arrival and 315.1 ps of required time in run B04 (run
B03: 0.7 ps on 303.8 and 303.1 ps), and has 7.2 ps in run B05. Were every
net on such a path 0.01% off in both capacitance and resistance, its slack
would move by no more than about 0.12 ps (the estimate made for run B03's
path, of about the same length). The floor of 1 aF moves a stage of the
weakest inverter (INVx1) by under 0.01 ps at SS.

The comparison was run on the files of run B05 (release 1.3), and its
figures are given in the following table beside run B04's. The three
corners gave the same figures.

=====================================================  ===================  =================  =================
Figure                                                 Bound                Measured, B04      Measured, B05
=====================================================  ===================  =================  =================
Nets in sign-off's file and in the hand-off's          --                   40,953 and 40,953  41,966 and 41,966
Nets in one file only                                  0                    0                  0
Total capacitance of each file                         --                   136.752 pF         139.960 pF
Total resistance of each file                          --                   23.728 Mohm        24.376 Mohm
Capacitance difference, median and 99th percentile     --                   0 and 0            0 and 0
Capacitance difference, worst net                      0.01% or 1 aF        0                  0
Resistance difference, median and 99th percentile      --                   0 and 0            0 and 0
Resistance difference, worst net                       0.01% or 0.01 ohm    0                  0
=====================================================  ===================  =================  =================

The worst slacks of the functional mode with each file are shown in the
following table (``make handoff-spef-timing`` on run B05). Each run read the
libraries, partition views, routed database and constraints of the top's
sign-off at that corner, and only the SPEF was changed. With sign-off's
file every figure equals sign-off's own, and the five worst endpoints of
every path group are the same with both files, at equal slack.

======  =====  ===========  ===========  ==========  ==============================================================
Corner  Check  Sign-off     Hand-off     Difference  Worst endpoint
======  =====  ===========  ===========  ==========  ==============================================================
SS      setup  18.941 ps    18.941 ps    0           seed_ready (output)
SS      hold   7.568 ps     7.568 ps     0           u_seq_spine/chain.stage_reg[0].data[15]$_DFF_P_
FF      setup  166.153 ps   166.153 ps   0           seed_ready (output)
FF      hold   7.228 ps     7.228 ps     0           pilot[1].u_credit/beat_data[90]$_DFF_P_
======  =====  ===========  ===========  ==========  ==============================================================

The comparison shows that the hand-off repeats sign-off's extraction, not
that the extraction suits each corner. Both extract with the kit's only
model, so the SS, FF and TT files hold the same parasitics under three
names, and no file has corner-specific RC. The top's files hold its own
wires up to the partitions' pins. The wires inside each partition lie in
the partition's views, which this comparison does not cover, and the timing
runs read the partition views that sign-off reads
(``build/tae_partition/views/``), not the partition's hand-off Liberty.
