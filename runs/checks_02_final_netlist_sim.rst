.. ============================================================================
.. checks_02_final_netlist_sim.rst : memory BIST and four-state run on netlists
.. ============================================================================

=====================================================
C02 Memory BIST and four-state run on the netlists
=====================================================

Two gate-level simulations run the top with the partition's final netlist in
each of u_part0 to u_part7, in Icarus with the kit's cell models and the
project's SRAM models. The test inputs (test_mode, scan_en, scan_in) are held
at 0. The targets are ``make top-bist-sim`` and ``make top-fourstate``. Both
take the netlists from TOP_GATESIM_NETLIST and TOP_GATESIM_PART_NETLIST,
which default to the final netlists of both levels.

The BIST bench (tests/bist) starts BIST through the AXI4-Lite port as section
5.4 of the interface specification describes. It follows the idle request of
the testbench's bist run, because Icarus cannot compile the testbench itself
(it stops on the automatic variable in the testbench's main block). It reads
ID and BIST_STATUS, enables the BIST interrupts, writes 1 to BIST_CTRL, and
polls BIST_STATUS until BIST runs and again until it ends, with a second
request in between that must be ignored. It then requires BIST_STATUS = 0
with no refusal, a duration between 2,552 and 5,200 cycles, pil_ready and
seed_ready low while BIST ran, IRQ_STATUS = 2 with irq set and then cleared,
zero in 16 profile window reads across all partitions, and the ready outputs
high again. Any fail bit is printed with the name of its memory. The
four-state run uses the bench of tests/fourstate unchanged.

Zero-delay kit flops behind several levels of clock buffers take the new data
of their neighbours, so every flop of the netlists goes through a copy with
20 ps on its output, generated at run time. The flops with an asynchronous
reset (the clock divider and the reset synchronizers) get 10 ps, so axi_clk
rises before any core_clk flop changes, as in the RTL.

The netlists used are listed in the following table. The top's final
netlist did not exist when these runs were made, so neither target has been
run on it yet. The top's synthesized netlist stood in for it, with the
partitions as black boxes that the partition's final netlist fills.

=========  ==============================================================  =====================================
Level      Netlist                                                         Contents
=========  ==============================================================  =====================================
Top        build/hoist_tae/results/asap7/hoist_tae/base/1_2_yosys.v        7,702 DFFHQNx1, 5 DFFASRHQNx1, 95 ICG
Partition  build/tae_partition/results/asap7/tae_partition/base/6_final.v  3,863 SDFHx1, 3 fakeram macros
=========  ==============================================================  =====================================

Both netlists come from the flow runs that were in progress beside these
simulations, on the RTL of commit 42186d7, and have no run record of their
own yet.

The intact netlists pass both runs::

    BIST done within 2580 cycles of the request, BIST_STATUS 00000000
    BIST PASS in 3142 cycles
    FOURSTATE PASS

The BIST run fails with a stuck-at-0 fault planted in bit 5 of one SRAM
(TOP_BIST_PLUSARGS=+sram_fault=u_part5.u_grid1), and names the memory::

    fakeram: bit 5 of bist_tb.dut.u_part5.u_grid1/u_ram stuck at 0
    BIST done within 2580 cycles of the request, BIST_STATUS 01000000
    BIST FAIL at cycle 2691: BIST_STATUS 01000000, expected 00000000
    BIST FAIL u_part5.u_grid1 fail bit 1

A fault text that matches no memory (u_part9.u_grid1) fails the run as
well, because the BIST would otherwise pass as on an intact design::

    netlist_sim: no SRAM model took +sram_fault=u_part9.u_grid1

The four-state run fails on a copy of the top's netlist in which the RESETN
pin of u_divider/u_divide_reg is tied to 1, the case that fails the RTL run
in C01. All 304 checks after reset report unknown outputs::

    FOURSTATE FAIL after both resets: control outputs 000xxxxxxxxx00000000xx

A missing netlist fails at once (``netlist_sim: no file ...``), as the
default path of the top's final netlist does until that netlist is built,
and a run past its time limit fails with ``netlist_sim: stopped after N s``.

The results and run times (one thread) are shown in the following table.

=============  ========================================  ==========================  ========  =========
Target         Input                                     Result                      Compile   Simulate
=============  ========================================  ==========================  ========  =========
top-bist-sim   Intact netlists                           PASS, 3,142 cycles          26 s      198 s
top-bist-sim   +sram_fault=u_part5.u_grid1               FAIL, BIST_STATUS 01000000  27 s      193 s
top-bist-sim   +sram_fault=u_part9.u_grid1               FAIL, no memory took it     26 s      207 s
top-fourstate  Intact netlists                           PASS, 448 cycles            24 s      49 s
top-fourstate  Divider clear tied off                    FAIL, 304 unknown checks    24 s      55 s
=============  ========================================  ==========================  ========  =========

The same BIST bench on the RTL takes the same 2,580 cycles from the request
to the end of BIST, and names a planted fault in the same way (BIST_STATUS
00080000 for u_part3.u_profile).

Not covered: the top's final netlist, with its clock tree, its scan flops
and its hold buffers, and so its run times. The BIST bench offers no traffic
while BIST runs and does not request BIST during a search, which only the
testbench's bist run covers. Neither target is run by CI, because both need
the flow's netlists, nor yet by ``make signoff``.
