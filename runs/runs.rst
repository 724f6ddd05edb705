.. ============================================================================
.. runs.rst : table of flow runs
.. ============================================================================

==========
Flow runs
==========

Each run that decided something is listed in the following table, with a
record of its own beside this file. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps of setup uncertainty. Before the clock tree the
clocks are ideal and hold is not judged. Overflow is global routing's, and
DRC is the detailed router's count.

=====  =======================  ==============  ==============  ============  =========  =====  ===========  ===========================
Run    Stage reached            Setup WNS (ps)  Setup TNS (ps)  Hold (ps)     Overflow   DRC    Area (um2)   Decided
=====  =======================  ==============  ==============  ============  =========  =====  ===========  ===========================
P01    partition synthesis      --              --              --            --         --     5,020 cell   keep four lanes
P02    partition placement      0 (+31.4)       0               --            --         --     --           LVT RVT only, no SLVT
P03    partition placement      0 (+31.9)       0               --            --         --     16,517 core  re-derive side, connect
P04    partition placement      0 (+24.0)       0               --            --         --     15,967 core  floorplan of the partition
P10    partition scan, placed   0 (+1.6)        0               --            --         --     15,967 core  scan swap and stitch
P11    partition clock tree     0 (+3.96)       0               +15.0 (flow)  --         --     15,967 core  SRAM clocks on the tree
P12    partition GDS            0 (+2.08)       0               +1.5 (flow)   0          0      15,967 core  route and views
P13    partition sign-off       0 (+2.46)       0               +3.2 (FF)     0          0      15,967 core  gatesim fault hook
P14    partition sign-off       0 (+2.46)       0               +3.2 (FF)     0          0      15,967 core  SIGNOFF PASS
P15    partition sign-off       0 (+0.23)       0               +15.8 (FF)    0          0      15,967 core  hold margin 30 ps, PASS
P16    partition sign-off       0 (+0.23)       0               +15.8 (FF)    0          0      15,967 core  rebuilt, late views, PASS
P17    partition sign-off       0 (+0.23)       0               +15.8 (FF)    0          0      15,967 core  sign-off build, PASS
P18    partition sign-off       0 (+2.46)       0               +16.3 (FF)    0          0      15,967 core  profile SRAM straps, kept
P19    partition sign-off       -3.3            -4.5            +16.5 (FF)    0          0      15,967 core  tree on straps, not kept
T01    top placement            -232.5          -2,633.8        --            --         --     --           register the seed port
T02    top placement            0 (+31.6)       0               --            0 (trial)  --     170,843 die  top floorplan and grid
T03    top placement            0 (+12.1)       0               --            --         --     170,843 die  scan budget, mesh too weak
T04    top clock tree           --              --              --            --         --     170,843 die  trunk, pads, M7 every 5.4 um
T05    top sign-off             -10.4           -10.4           -89.1 (FF)    0          0      170,843 die  routed, FAIL: slack, slews
T06    top sign-off             -23.6           -23.6           -14.4 (SS)    0          0      170,843 die  branch trees, FAIL: slack
T07    top ECO after routing    -23.6 (T06)     --              --            --         --     170,843 die  ECO route stops, DRT-1231
T08    top sign-off             0 (+4.7)        0               -10.1 (FF)    0          0      170,843 die  ECO routed in full, OPEN
T09    top sign-off             0 (+8.2)        0               -1.0 (FF)     0          0      170,843 die  second ECO round
T10    top sign-off             0 (+24.1)       0               +3.2 (FF)     0          0      170,843 die  Vt swaps, SIGNOFF PASS
T11    top global route         0 (+7.2)        0               +3.7 (FF)     0          --     170,843 die  M7 at 2.7 um, for later
B01    top, second ECO round    --              --              --            0          --     170,843 die  lost with its machine
B02    release sign-off         0 (+24.1)       0               +3.2 (FF)     0          0      170,843 die  make signoff, release 1.0
T12    top sign-off             0 (+20.5)       0               -3.6 (FF)     0          0      170,843 die  divider clock gate, M7 2.7
T13    top timing groups        0 (+20.5)       0               +2.6 (FF)     0          0      170,843 die  pad flavours, flat passes
T14    top sign-off             0 (+30.0)       0               +0.7 (FF)     0          0      170,843 die  three rounds again, PASS
B03    release sign-off         0 (+30.0)       0               +0.7 (FF)     0          0      170,843 die  make signoff, release 1.1
T15    top sign-off, trial      --              --              -14.1 (FF)    0          0      170,843 die  H5, hold margins; shift miss
T16    top sign-off, trial      0 (+21.3)       0               +1.9 (FF)     0          0      170,843 die  clock spacing; clock slew
T17    top global route         --              --              --            0          --     170,843 die  leaf split, one net
B04    release sign-off         0 (+23.5)       0               +3.8 (FF)     0          0      170,843 die  make signoff, release 1.2
B05    release sign-off         0 (+18.9)       0               +7.0 (FF)     142 (grt)  0      170,843 die  AXI fix, release 1.3
=====  =======================  ==============  ==============  ============  =========  =====  ===========  ===========================
