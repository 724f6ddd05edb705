.. ============================================================================
.. interface.rst : Hoist-TAE ports, protocols and registers
.. ============================================================================

=========================================
Hoist-TAE interface specification
=========================================

Hoist-TAE (``hoist_tae``) takes the DMRS pilots of eight 4-antenna streams
and the preamble detector's seeds, and returns a timing result and a derotated
channel estimate for every candidate. All numbers in this document are needed
by the testbench. The processing itself is defined in the specification.

1. Clocks and resets
====================

The clocks and resets of the top level are listed in the following table.

===============  =====  ==================================================
Signal           Dir    Description
===============  =====  ==================================================
core_clk         in     1.0 GHz functional clock, 100 MHz scan clock in shift
core_rst_n       in     Core reset, active low, asynchronous assertion
axi_rst_n        in     AXI reset, active low, asynchronous assertion
axi_clk_out      out    core_clk divided by 2, forwarded to the AXI master
===============  =====  ==================================================

1.1 Clock relation
------------------

axi_clk is core_clk divided by 2 inside the block: a clock gate passes every
second rising edge of core_clk. Each rising edge of axi_clk is a rising edge
of core_clk, and axi_clk falls with the next falling edge of core_clk, so it
is high for 0.5 ns of every 2 ns (25% duty). axi_clk_out is axi_clk at the
north pins, and every AXI input is sampled, and every AXI output launched, on
its rising edge; its falling edge times nothing. The divider is set only
while both resets are asserted, which stops axi_clk_out low, so neither reset
alone stops it. In test mode (test_mode = 1) the AXI domain runs on core_clk
itself.

1.2 Reset behaviour
-------------------

Each reset is synchronized in its own domain. A reset forces the handshake
outputs of its own ports low in the cycle in which it asserts, without waiting
for a clock edge. Every reset of the logic lasts at least 16 cycles of the
domain's clock, however short the pulse on the pin. When the pin is released,
the domain leaves reset within 24 cycles of its own clock, and only then
raises a ready output; a transfer that waits at the release is taken within
those 24 cycles. A transfer whose ready a reset pulls low before the
handshake edge is not made and has no effect.

The effect of each reset alone is shown in the following table.

==========================  =============================================  ==============================================
Item                        core_rst_n asserted alone                      axi_rst_n asserted alone
==========================  =============================================  ==============================================
pil_ready, seed_ready       Forced low at once                             Unaffected
est_valid, tim_valid        Forced low at once                             Unaffected
Candidate in progress       Aborted, no further est or tim beat            Completes with the configuration it started with
Candidate queue             Emptied                                        Unaffected
Pilot grids                 Emptied, partly filled occasions discarded     Unaffected
Memory BIST in progress     Aborted with no done interrupt, except in its  Completes; its done interrupt is lost
                            last 4 core_clk cycles before pil_ready and
                            seed_ready rise, when it completes with its
                            done interrupt; BIST_STATUS keeps its last
                            fail bits
Profile memories            Keep their contents; the aborted candidate's   Unaffected
                            slot may hold partial sums
AXI ready and valid outs    Unaffected                                     Forced low at once
CAND_COUNT                  Cleared                                        Cleared
Other AXI registers         Keep their values                              Return to their reset values
Outstanding window read     Completes with SLVERR                          The response is dropped
axi_clk_out                 Keeps toggling                                 Keeps toggling
==========================  =============================================  ==============================================

After a core reset, the FFT and the preamble detector must drop the occasion
in progress and restart all eight pilot streams and the seed list at the same
new occasion. The block cannot realign streams that restart at different
occasions, because pilots and seeds are matched only by counting occasions.

2. Pilot input (west)
=====================

Each of the eight pilot streams is an independent valid/ready port on
core_clk. Stream p carries antennas 4p to 4p+3 and feeds partition p.

============================  =====  =============================================
Signal                        Dir    Description
============================  =====  =============================================
pil_valid[p]                  in     Beat valid on stream p
pil_last[p]                   in     Last beat of the occasion on stream p
pil_data[96p+95:96p]          in     One resource element (RE) of four antennas
pil_ready[p]                  out    Stream p accepts a beat in this cycle
============================  =====  =============================================

A beat is transferred in a cycle in which pil_valid and pil_ready are both 1.
pil_ready may fall at any time. Within a beat, antenna 4p+a occupies bits
96p+24a+23 to 96p+24a, with I in the lower 12 bits and Q in the upper 12
bits, both in two's complement.

Beat r of an occasion (r counted from 0) is RE r. With n_sym REs per DMRS
symbol and one or two DMRS symbols, RE r = s x n_sym + k is RE k of DMRS
symbol s. An occasion must hold exactly n_re = n_sym x symbols beats, and its
last beat carries pil_last. Beats beyond RE 255 overwrite the start of the
grid. An occasion whose pilots belong to no candidate must still be sent.

The block holds two occasions of a stream in its grids: the one being
searched and the one being filled. When both grids are full, up to four
further beats are taken into the stream's buffer, and pil_ready then falls
until a grid is released. No beat is lost or duplicated. While a grid is
free, stream p takes four beats in every 5 + 2 x (p mod 4) cycles.

3. Seed input (west)
====================

=================  =====  =====================================================
Signal             Dir    Description
=================  =====  =====================================================
seed_valid         in     Seed valid
seed_last          in     Last seed of the occasion
seed_data[31:0]    in     Seed fields, see the following table
seed_ready         out    The candidate queue accepts a seed in this cycle
=================  =====  =====================================================

The fields of seed_data are shown in the following table.

=========  ===========  ====================================================
Bits       Field        Description
=========  ===========  ====================================================
5:0        preamble     Preamble index, returned in no output
17:6       coarse       Coarse delay in samples, unsigned
18         occ_freq     Frequency OCC: the DMRS symbol of RE k is negated for odd k
19         occ_time     Time OCC: every symbol of DMRS symbol 1 is negated
20         scid         Scrambling identity, selects CINIT1_* instead of CINIT0_*
21         empty        Empty seed, which marks an occasion with no preamble
31:22      reserved     Ignored
=========  ===========  ====================================================

The preamble detector ends each occasion's seed list with seed_last. An
occasion with no preamble is sent as one seed with both empty and seed_last
set. The queue holds 16 seeds, empty seeds included. A seed that finds the
queue full waits, with seed_ready low, until the oldest candidate finishes.
While the queue holds fewer than 16 seeds (STATUS[5:1]), a waiting seed is
taken within 2 cycles, except in reset and during BIST.

The k-th occasion of the seeds is bound to the k-th occasion of every pilot
stream, counted from the end of the last core reset. Seeds may arrive before,
during or after their occasion's pilots.

4. Results (east)
=================

=================  =====  ======================================================
Signal             Dir    Description
=================  =====  ======================================================
tim_valid          out    Timing result valid, one cycle per candidate
tim_data[31:0]     out    Timing result, see the following table
est_valid          out    Estimate beat valid
est_last           out    Last estimate beat of the candidate
est_data[767:0]    out    Derotated estimate of one RE for all 32 antennas
=================  =====  ======================================================

The east port has no ready. The equalizer must accept one beat in every
cycle. The fields of tim_data are shown in the following table.

=========  ==========  ===========================================================
Bits       Field       Description
=========  ==========  ===========================================================
3:0        slot        Queue slot of the candidate (0 to 15), in order of arrival
23:4       delay       Refined delay in 1/64 sample, two's complement
29:24      exponent    floor(log2) of the peak's combined power, 0 for zero power
30         edge        The peak lies at the first or last delay point, so no refinement
31         last        The candidate was the last of its occasion
=========  ==========  ===========================================================

The slot of the first seed after a core reset is 0, and every seed, empty
seeds included, takes the next slot modulo 16. Candidates leave in the order
of their seeds. Empty seeds produce no output.

Each candidate gives one tim_valid cycle and then n_re est beats, RE 0 first,
in consecutive cycles. tim_valid is asserted 14 cycles before the first est
beat, and after the previous candidate's est_last. A candidate gives
tim_valid at most 32 x n_pass + 64 cycles after the latest of its seed and
its occasion's last pilot beat being taken, the previous candidate's
est_last and the end of BIST, where n_pass is the larger of n_re and 10.
Each empty seed ahead of it adds up to 24 cycles. est_last is
1 on RE n_re - 1. The format of est_data is that of pil_data, with antenna
4p+a at bits 96p+24a+23 to 96p+24a.

5. AXI4-Lite slave (north)
==========================

The AXI port runs on axi_clk and is timed against axi_clk_out. Addresses are
16 bits and data 32 bits. The port holds one transaction at a time. A request
is taken at the second axi_clk edge after the port holds no other transaction
and its valid is high (for a write, awvalid and wvalid both). When a write
(address and data both valid) and a read are pending in the same cycle, the
write is performed first, so a read of the same register returns the newly
written value. Every response is OKAY except those given in section 5.3. Every
register access is answered within 16 axi_clk cycles of its handshake, and a
window read within the bound of section 5.2. A write takes effect at the
second axi_clk edge after its handshake.

=================================  ======  ===============================
Signal                             Dir     Description
=================================  ======  ===============================
s_axi_awvalid, s_axi_awready       in/out  Write address handshake
s_axi_awaddr[15:0]                 in      Write byte address
s_axi_wvalid, s_axi_wready         in/out  Write data handshake
s_axi_wdata[31:0]                  in      Write data
s_axi_wstrb[3:0]                   in      Byte strobes
s_axi_bvalid, s_axi_bready         out/in  Write response handshake
s_axi_bresp[1:0]                   out     Write response
s_axi_arvalid, s_axi_arready       in/out  Read address handshake
s_axi_araddr[15:0]                 in      Read byte address
s_axi_rvalid, s_axi_rready         out/in  Read data handshake
s_axi_rdata[31:0]                  out     Read data
s_axi_rresp[1:0]                   out     Read response
irq                                out     Interrupt, active high level
=================================  ======  ===============================

Address bits 1:0 are ignored. A write with some strobes low changes only the
bytes whose strobes are high. Reads and writes of unmapped addresses give
OKAY, read 0 and change nothing.

5.1 Register map
----------------

The registers are listed in the following table. RW fields saturate on write
as stated, and read back the stored value.

=======  ============  ====  ===========  ===================================================
Offset   Name          Type  Reset        Fields
=======  ============  ====  ===========  ===================================================
0x0000   ID            RO    0x54AE0001   Block identifier
0x0004   OCC_CFG       RW    0x000C_0160  [7:0] n_sym, 1 to 192 (0 is stored as 1,
                                          a value above 192 as 192);
                                          [8] symbols: 0 one DMRS symbol, 1 two;
                                          [19:16] fft_log2, 8 to 12 (saturated)
0x0008   CINIT0_S0     RW    0            [30:0] c_init of DMRS symbol 0, scid 0
0x000C   CINIT0_S1     RW    0            [30:0] c_init of DMRS symbol 1, scid 0
0x0010   CINIT1_S0     RW    0            [30:0] c_init of DMRS symbol 0, scid 1
0x0014   CINIT1_S1     RW    0            [30:0] c_init of DMRS symbol 1, scid 1
0x0020   STATUS        RO    0            [0] candidate in progress; [5:1] queue count,
                                          the candidate in progress included;
                                          [6] BIST running; [7] core in reset
0x0024   IRQ_STATUS    W1C   0            [0] candidate done; [1] BIST done; [2] BIST refused
0x0028   IRQ_ENABLE    RW    0            [2:0] enables of the IRQ_STATUS bits
0x002C   CAND_COUNT    RO    0            Timing results given since the later of the last
                                          core reset and the last AXI reset
0x0030   LAST_TIM      RO    0            tim_data of the last timing result given
0x0040   BIST_CTRL     WO    0            [0] write 1 to request memory BIST; reads 0
0x0044   BIST_STATUS   RO    0            [0] running; [1] last request refused;
                                          [31:8] fail bits, partition p at [8+3p+2:8+3p]
                                          as {profile, grid1, grid0}
0x4000   PROFILE       RO    --           Profile window, section 5.2
=======  ============  ====  ===========  ===================================================

n_re = n_sym x (symbols + 1) must be 192 or less. A larger product is taken as
it is. Reserved bits read 0. A timing result at the tim pins, the end of BIST
and a refusal show in the registers and on irq within 8 core_clk cycles of the
tim_valid cycle or of pil_ready and seed_ready rising, and a refusal, or the
clear of BIST_STATUS[1] by a request that is taken, by the write's response. A
seed or beat taken, an est_last beat, the readies falling for BIST or rising
after it, and the core entering or leaving reset show in STATUS and
BIST_STATUS[0], and the core entering reset clears CAND_COUNT, within 8
core_clk cycles. irq follows IRQ_STATUS and
IRQ_ENABLE in the same cycle. A result given before the AXI domain has left
reset is not counted and changes no bit or register. A write of 1 to an
IRQ_STATUS bit in the same cycle as the event that sets it leaves it set.

The core copies OCC_CFG and the four CINIT registers when it starts the first
candidate of an occasion, so a write during an occasion takes effect from the
next occasion.

5.2 Profile window
------------------

A read at 0x4000 + 0x800 x p + 0x80 x slot + 4 x i (p 0 to 7, slot 0 to 15,
i 0 to 31) returns the 32-bit power of delay point i of the candidate in
that slot, as summed in partition p over its four antennas. The value is the
one stored when the read reaches the profile memory: during a search the
points of the current candidate hold partial sums. Writes to the window give
OKAY and change nothing.

A window read is served in the profile memory's free cycles, so it completes
while the block searches. The read data is returned no later than 64 core_clk
cycles after the address handshake. While memory BIST runs, a window read
waits for its end and is answered within 64 core_clk cycles after it. A
window read that is outstanding when core_rst_n asserts, or that arrives
while the core is in reset, completes with SLVERR (rresp = 2) and rdata = 0.
A read whose response is launched within 4 core_clk cycles of the assertion
may complete with OKAY and its data.

5.3 Concurrent requests
-----------------------

The outcome of requests that meet on one register or resource is given in the
following table.

==============================================  ===================================================
Case                                            Outcome
==============================================  ===================================================
AXI write and read of one register together     The write is performed first and the read returns the new value
Window read during a search                     Served within 64 cycles, search timing unchanged
Window read during memory BIST                  Waits for the end of BIST, then returns the value
                                                then stored (0)
Window read across a core reset                 SLVERR, rdata = 0, or OKAY and its data if the
                                                response is launched within 4 cycles (section 5.2)
BIST request while the block is not idle        Refused: BIST_STATUS[1] and IRQ_STATUS[2] set,
                                                nothing else changes (section 5.4)
BIST request while BIST runs                    Ignored
Seed with the queue full                        Waits, seed_ready low
Pilot beat with both grids full                 Waits, pil_ready low
Pilot beat or seed during BIST                  Waits, pil_ready and seed_ready low
Event and W1C clear of one IRQ bit together     The bit stays set
Core reset before a result reaches tim_valid    The result is aborted with no tim beat. IRQ_STATUS[0]
                                                is not set, LAST_TIM keeps its value and CAND_COUNT
                                                does not count it
==============================================  ===================================================

5.4 Memory BIST
---------------

A write of 1 to BIST_CTRL[0] starts a March C- test of all 24 memories at
once, if the block is idle: no candidate in progress, an empty queue, no full
grid and no occasion partly received or in flight on any stream. Otherwise the
request is refused. A request is judged when it reaches the core, at most 8
core_clk cycles after the write's handshake, and a candidate is in progress
until its est_last beat. A request while the core is in reset starts nothing
and is refused, except that one whose write handshake comes before the
assertion of core_rst_n and which reaches the core after it starts nothing and
changes no bit. While BIST runs, pil_ready and seed_ready are 0. When it ends,
BIST_STATUS[0] falls, the fail bits show which memories failed, and
IRQ_STATUS[1] is set. All grids are empty afterwards, and the profile memories
hold zero. The test takes 2,581 core_clk cycles from the write's handshake
until pil_ready and seed_ready rise.

6. Test ports (south)
=====================

=================  =====  ==========================================================
Signal             Dir    Description
=================  =====  ==========================================================
test_mode          in     0 in the functional mode; 1 in shift and capture
scan_en            in     Scan shift enable, also the test enable of every clock gate
scan_in[39:0]      in     Chain inputs: [7:0] top level, [8+4p+3:8+4p] partition p
scan_out[39:0]     out    Chain outputs, numbered as scan_in
=================  =====  ==========================================================

In the functional mode both test_mode and scan_en must be 0. The chains are
stitched after synthesis. The reset synchronizers are not in any chain.

7. Partition ports
==================

The partition (``tae_partition``) is only instantiated by the top. Its ports
are listed in the following table, all on core_clk. Every input is registered
at the pin and every output comes from a register.

=========================  =====  ==========================================================
Signal                     Dir    Description
=========================  =====  ==========================================================
core_clk                   in     Clock
rst_n                      in     Synchronous reset, active low, pipelined from the top
pil_valid, pil_last        in     Pilot beat from the top's credit logic
pil_data[95:0]             in     Pilot beat, as one stream of the top
pil_credit                 out    One pulse for every beat taken from the 4-entry buffer
grid_full[1:0]             out    Pilot grid holds a complete occasion
seq_valid                  in     Sequence beat valid
seq_first, seq_last        in     First and last beat of a pass
seq_op[2:0]                in     Beat kind, section 7.1
seq_param[23:0]            in     Beat parameter, section 7.1
dmrs_sym[1:0]              in     DMRS sign bits of the RE, {Q, I}, 1 = negative
prof_valid                 out    Profile beat valid
prof_data[15:0]            out    Profile beat: a finished point's low half, then its high half
est_valid, est_last        out    Estimate beat
est_data[95:0]             out    Estimate beat
dbg_valid                  in     Window read request (one cycle)
dbg_addr[8:0]              in     {slot[3:0], point[4:0]}
dbg_rvalid                 out    Window read data valid, two consecutive beats
dbg_rdata[15:0]            out    Low half, then high half
bist_start                 in     Start March C- (one cycle)
bist_done                  out    BIST finished (one cycle)
bist_fail[2:0]             out    {profile, grid1, grid0} failed, held until the next start
test_mode, scan_en         in     Test controls
scan_in[3:0]               in     Chain inputs
scan_out[3:0]              out    Chain outputs
=========================  =====  ==========================================================

The partition starts with grid 0 as the grid being filled, and toggles after
every pil_last. The top never sends a pilot beat that the buffer cannot take,
since it holds four credits for each stream.

7.1 Sequence beats
------------------

The top drives every partition with the same sequence beats in the same
cycle. The beat kinds are shown in the following table.

======  ===========  ==================================================================
seq_op  Kind         seq_param
======  ===========  ==================================================================
0       SEARCH       [0] symbol start; [1] gap; [9:2] grid address. In a pass.
1       DEROTATE     As SEARCH. In a pass.
2       LOAD_CAND    [0] grid; [4:1] slot; [7:5] fft_log2 - 8. Single beat.
3       LOAD_STEP    [23:0] phase step: at delay point 0 before a search, or the
                     derotation step before a derotation. Single beat.
4       RELEASE      [0] grid to mark empty. Single beat.
======  ===========  ==================================================================

A pass is a run of beats in consecutive cycles, from the beat with seq_first
to the beat with seq_last. The search of one candidate is 32 passes. A gap
beat carries a zero sample. dmrs_sym is read on SEARCH and DEROTATE beats.
