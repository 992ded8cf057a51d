make signoff as one command
===========================

Run 29 is ``make -j2 signoff`` at d9f6dca, started on the build folders of
run 28 rather than on empty ones. It shows where the target ends on the
current tree. It took 194 minutes on 15 cores::

    real    194m13.645s
    make[1]: *** [Makefile:98: flat-timing] Error 1
    make[1]: *** [Makefile:138: targets] Error 1
    make: *** [Makefile:74: signoff] Error 2

Stages
------

Commit b056d3b changed a comment in ``flow/dfe_top/clock_reroute.tcl``
after run 28 had built the top. The script is an input of the top's stages
5_9, 5_11, 5_13 and 5_15 and of both B0 ECO passes, so those stages ran
again, at 12 threads as before. Every other stage of both levels was
skipped with its inputs unchanged.

The four A0 stages printed run 28's lines again::

    5_9_hold: done in 913 s
    after: setup -0.8 ps, setup endpoints over 2, hold -14.0 ps, hold endpoints over 35
    cells added, resized or moved: 62
    nets rerouted: 124
    Routing violations: 0
    5_11_last_eco: done in 976 s
    5_13_trim: done in 1214 s
    5_15_trim_hold: done in 1087 s
    after: setup 6.9 ps, setup endpoints over 0, hold 3.7 ps, hold endpoints over 0
    6_final: inputs unchanged, skipped

Each wrote a database with the same content as run 28's, so the extraction
after it and the final stage were skipped. The B0 passes wrote databases
whose content differs from run 28's, so their timing stages ran again, but
the DEF was the same and the B0 GDS stage was skipped::

    b0_eco: done in 1602 s
    disturbed 175 of 30636 top cells without taps, 0.57% (at most 4%)
    b0_last: done in 1740 s
    disturbed 274 of 30636 top cells without taps, 0.89% (at most 4%)
    b0_func: wns SS 2.2 ps
    b0_func: hold FF 3.0 ps

Sign-off
--------

Every level's whole run gave run 28's result and figures::

    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS dfe_lane-b0: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN dfe_top (not signed off): 27 passed; open: ir, slack, record; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN dfe_top-b0 (not signed off): 28 passed; open: ir, electrical, record; not applicable: antenna, rebuilt, faults

The ``tool:`` rows of the top's IR check were tried again with signoff
1.6d and read as before, all at the lanes' single nodes::

    fail drop/VDD: 4.3974 % (at most 2), 30.8 mV at g_lane[4].u_lane (96.525, 344.205)
    fail drop/VSS: 2.7633 % (at most 2), 19.3 mV at g_lane[2].u_lane (96.525, 219.609)
    B0: fail drop/VDD: 4.4007 %, fail drop/VSS: 2.7653 %

=============================  ======================  ======================
Item                           run 28                  run 29
=============================  ======================  ======================
A0 setup at SS, func           -33.4 ps on 17          -33.4 ps on 17
A0 hold at FF                  +3.8 ps                 +3.8 ps
B0 setup at SS, func           +6.2 ps                 +6.2 ps
B0 hold at FF                  +3.0 ps                 +3.0 ps
B0 pins over 100 ps            2 (105.2, 102.1 ps)     2 (105.2, 102.1 ps)
A0 top whole run               43 min                  53 min, beside B0 ECO
B0 top whole run               46 min                  41 min
=============================  ======================  ======================

Own checks
----------

With ``-j2`` the own checks ran two at a time, so both failing targets ran
to their end. ``make xcheck``, ``make formal`` and ``make scan-shift`` pass,
each failing on its planted fault. ``make flat-timing`` ran all eight
sessions and failed on the A0 setup miss::

    FLAT TIMING FAIL: a0 func setup slack -33.4 ps at SS
    a0 func FF hold: wns 2.8 ps, tns 0.0 ps, 29867 endpoints
    b0 func SS setup: wns 6.2 ps, tns 0.0 ps, 29867 endpoints
    b0 func FF hold: wns 1.4 ps, tns 0.0 ps, 29867 endpoints

``make targets`` measured both revisions, the B0 one for the first time on
this layout, and failed in both on the lane clock pins at SS::

    A0: FAIL  lane clock pins SS   8 lanes, worst -66.8 ps at g_lane[0].u_lane
    A0: PASS  hold buffers dfe_top 7.42% (3072 cells, 313.5 um2)
    B0: FAIL  lane clock pins SS   8 lanes, worst -65.9 ps at g_lane[0].u_lane
    B0: PASS  lane clock pins FF   8 lanes, worst -36.6 ps at g_lane[5].u_lane
    B0: PASS  hold buffers dfe_top 7.71% (3207 cells, 327.3 um2)
    B0: PASS  SLVT share engine    18.1% (16831 of 92924, 8 lanes)
    TARGETS FAIL in revisions: A0 B0

The IR stand-in failed on lanes at 230 mW and the reserved-track case
failed on its wire, as they must. Without ``-j2``, make stops at
``flat-timing`` and does not start ``targets``.

Not run
-------

The layout stages before 5_9 were not run again, and no level was built
from an empty build folder. The stale lane case of ``make flat-timing``
was not run, because the recipe exits on the A0 miss before it.
``make handoff`` is not part of ``make signoff`` and was not run.
