.. ============================================================================
.. top_17_leaf_split.rst : the tree with wide leaf nets split
.. ============================================================================

===================================================
T17 Tree and global route with wide leaf nets split
===================================================

Run T17 ran the top's tree, its repairs and global routing again on run
T16's placement (build/t17, copied from build/t16 up to 3_place), with the
split of wide leaf nets in post_cts.tcl (design review, row F12). It ran on
4 threads, not the flow's 12, while run T16's checks took the rest of the
machine, so it is a test of the stage and not a preview of the release
build's databases.

A first try counted clock gates as sinks and split five nets, among them
the nets to the clock gates, which the branch balance later gives pads; it
was stopped. With registers alone the stage split one net, as intended::

    [INFO FLW-1096] clknet_3_1__leaf_core_clk_registers_2: 92.3 um wide, 7 of 9 registers to clkbuf_3_1__f_core_clk_registers_2_split at (404.9, 136.5)
    [INFO FLW-1097] 1 leaf nets wider than 80 um split

The session after the tree repaired setup as in run T16 (-0.09 ps before,
14 buffers on 12 nets) and hold with 449 buffers (T16: 450). Global routing
had no overflow, with 774,175 um of estimated wire (T16: 773,721 um), and
its hold session at FF went from -18.4 to +4.9 ps with 725 buffers (T16:
-11.8 to +4.9 ps with 627; the thread counts differ). The
tree, insertion, skew and slew of the split net after routing were not
measured: no detailed route or sign-off was run.
