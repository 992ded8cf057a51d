Whole sign-off of run 13 and a last repair stage
================================================

Run 13's final database went through a whole sign-off run, and a last
repair stage was tried on its repaired route. The machine was replaced
before the stage's database reached the final stage, so run 14 ends at
that stage, and run 15 rebuilds both levels with it.

Whole sign-off run on run 13
----------------------------

``signoff run signoff/dfe_top.toml`` at eight jobs took 105 minutes and
gave SIGNOFF OPEN with 25 checks passed, DRC (3 of 3 windows) and LVS among
them. What stayed open:

=============  ==========================================================
Check          Figure
=============  ==========================================================
slack          func setup -28.4 ps at SS, 5 of 8,135 endpoints, TNS
               -48.5 ps; hold -0.15 ps at FF in func and in shift, at
               ``g_lane[3].u_east/res_data[18]``
clocks         func port skew 46.8 ps at SS (at most 44.45), 2 of 1,744
               port registers, worst ``g_lane[1].u_west/lane_desc_data[21]``
               at 862.5 ps against a mean of 815.7 ps
electrical     44 pins over 150 ps at SS (worst ``wire4874/A``, 218.6 ps),
               6 at TT and 4 at FF, in both modes
ir             VDD 4.39% at ``g_lane[4]``, VSS 2.76% at ``g_lane[2]``
               (the ``tool:`` row stands)
record         no row for the top in ``runs/signoff.csv``
=============  ==========================================================

Power read 483.6 mW. The shift hold miss that the flow's own view showed
(-7.2 ps at FF) is not there in sign-off: the flow's session passes no
edge through a clock gate whose SE is held at 1, so its shift-mode port
delays refer to a register 74 ps earlier at FF than sign-off's.

The worst setup path launches in the south strip at 892 ps and captures in
row 3's stage at 774 ps, with 5% OCV on about 700 ps of clock that the two
sides do not share, and 769 ps of data path. The transition misses sit on
nets that the repair stage had buffered while it timed them without wire.

Last repair stage
-----------------

A stage ``5_7_last_repair`` now follows a second extraction (``5_6``) of the
repaired route. It times every net on its extracted wires, and each net
that it makes or changes on a placement estimate, then repairs nets with a
pin over 100 ps to 90 ps, setup by sizing with 5 ps of margin, and hold
with 5 ps of margin. The estimate is made after the incremental route has
started, since one made before it stops timing repair with EST-0104, and
estimates from the global route stopped transition repair on a net routed
to one of its two pins (RSZ-0074). The B0 ECO reads its parasitics the same
way.

On run 13's repaired route at eight threads the stage's log read::

    before: setup -28.4 ps, setup endpoints over 5, hold endpoints over 1
    nets over 100 ps: 307
    [INFO RSZ-0038] Inserted 390 buffers in 306 nets.
    [INFO RSZ-0039] Resized 183 instances.
    [INFO RSZ-0039] Resized 23 instances.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    after: setup 5.7 ps, setup endpoints over 0, hold endpoints over 0
    cells added, resized or moved: 604
    nets rerouted: 927
    Routing violations: 0

It took 77 minutes. The figures after the stage are the stage's own, on
extracted wires and estimates together, not an extraction of its route.

A shift-mode round after it was tried and dropped, because the shift
miss that it repaired is the flow's view alone (see above). A session
that loads both modes (``read_sdc -mode``) failed and is not used.

Not done
--------

The final database, its extraction and the whole sign-off run on the last
repair stage were not reached. The two late port registers are not
addressed by this stage.

==========================  ===============  ===============
Figure (flow's view)        Run 13 final     After 5_7
==========================  ===============  ===============
Setup, func SS              -28.4 ps         +5.7 ps
Setup endpoints over        5                0
Hold endpoints over         1                0
Nets with a pin over 100    307              repaired to 90
==========================  ===============  ===============
