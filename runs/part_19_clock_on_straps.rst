.. ============================================================================
.. part_19_clock_on_straps.rst : partition tree buffers on the straps
.. ============================================================================

==============================================
P19 Partition with its tree buffers on straps
==============================================

Beside the profile SRAM, the hot spots of the partition in run B03 were
local peaks at clock buffers: BUFx12 leaf and branch buffers and the SRAM
clock buffers, 0.7 to 1.5 mV above the median of the cells within 10 um.
A 15 uW buffer makes a 0.7 mV rise, so the rise comes from the M1 and M2
rails between the buffer and its nearest M5 strap, up to 1.35 um in the
lanes. An estimate on B03's routed partition, with every clock buffer moved
onto the centre of its nearest strap pair without legalizing, kept the
worst rise on VDD at 0.68 mV but left 0.92 mV on VSS at the SRAM clock
buffers.

Run P19 is run P18 from its placement with PART_CLOCK_ON_STRAPS=1: after
the tree is built, each buffer and inverter of the tree is centred on its
nearest strap pair, fixed, and the other cells are legalized around it
(flow/tae_partition/post_cts.tcl). 488 of 510 moved. The other 22 stayed,
because the move would have left the row or met a fixed or moved cell. The tree's estimate after repair was as
good as P18's (setup -49.9 ps against -50.8 ps before routing, hold
+16.8 ps against +16.4 ps). Routing ended with 0 violations, but sign-off
failed::

    signoff run build/p19/tae_partition.toml --only timing,ir
    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.003331 ns (at least 0), pil_data[49] to pil_data_q[49]$_DFF_P_/D; 3 of 7986 endpoints miss, by 0.004522 ns in all
    PASS  ir           2 of 2 items passed

The failing path is an input port with seven hold buffers, the group that
set the partition's setup margin in every run (+0.23 ps in B03, +2.46 ps in
P18). The cells above the local-peak bar fell from 19 to 8 on VDD and from
19 to 12 on VSS, but the SRAM clock buffer at the rail end beside u_grid1
(1.51 mV on VSS) was among the 22 that stayed. The change is kept behind
PART_CLOCK_ON_STRAPS, off, and the peaks stay open.
