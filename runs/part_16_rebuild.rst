.. ============================================================================
.. part_16_rebuild.rst : partition rebuilt on a new machine, late views
.. ============================================================================

=================================================
P16 Partition rebuilt, views with late insertion
=================================================

The machine was replaced, so the partition was rebuilt from the committed
files of commit 8742503 on 8 threads (make part-final, 38 minutes, then make
part-abstract). The build repeated run P15: sign-off gave the same figures
to the last digit, and the first run failed only its record, as no figure of
this machine had been written yet. The run with --record passed::

    PASS  slack        36 of 36 items passed, 72 s
    PASS  ir           2 of 2 items passed, 604 s
    figures: ... power_mw=39.783 period_ns=1 setup_slack_ns=0.000225 hold_slack_ns=0.015822 ...
    SIGNOFF PASS tae_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The views now also give the late arrival of every register and SRAM clock
pin from the partition's clock pin, with a trunk buffer driving the pin, at
each corner in a session of its own (commit 710697f and later)::

    late core_clk arrival from the pin: mean 251.8 ps, latest 274.4 ps, 3866 clock pins, driver 0.0 ps (slow)
    late core_clk arrival from the pin: mean 151.7 ps, latest 167.2 ps, 3866 clock pins, driver 0.0 ps (fast)
    late core_clk arrival from the pin: mean 188.0 ps, latest 206.0 ps, 3866 clock pins, driver 0.0 ps (typical)

The view's mean insertion of 225.9 ps, against which run T05 balanced the
top, is the mean of the early and late arrival with no driver on the pin.
The late mean with a driver is 251.8 ps, next to sign-off's 253 ps, which
accounts for the 27 ps that run T05 left unexplained. The figures are
summarised in the following table.

==================================  ===========  ===========
Figure (slow corner, from the pin)  View mean    Late
==================================  ===========  ===========
Mean of 3,866 clock pins            225.9 ps     251.8 ps
Latest sink (an SRAM clock pin)     --           274.4 ps
==================================  ===========  ===========

The driver's delay is not in the arrival at the pin (0.0 ps), so it changes
only the slew there. Nothing else was changed in the partition.
