Lane B0 ECO
===========

B0 raises the hold uncertainty to 10 ps and lowers the data transition limit
to 100 ps. The ECO (``make dfe_lane-b0``) starts from copies of the signed-off
A0 lane (run 06), repairs transition and hold on the extracted layout with
every A0 cell locked, reroutes the touched nets incrementally, refills, and
checks that macros and the power grid are unchanged. ``signoff/dfe_lane-b0.toml``
holds the result to the locked limits, with 10 ps of hold uncertainty on
``core_clk`` and the 100 ps limit from the B0 SDCs, and freezes ports, pins,
pin order, outline, logic and clock tree against the A0 database.

On the A0 layout the B0 constraints left hold at -3.6 ps at SS and -2.2 ps at
FF on 74 endpoints, and 168 data pins over 100 ps (worst 118.3 ps).

Disturbance
-----------

The limit is 4% of the lane's instances. The check counts against the 7,521
cells without taps and fill, since those physical cells are not part of the
netlist that the limit protects; against all 11,327 instances the share would
read lower.

The first ECO touched 402 cells (5.35%). Transition repair with a 10 ps
margin had buffered every net over 90 ps, 98 nets with 148 buffers, although
only 25 nets exceeded 100 ps, and many of their pins share one driver. The
ECO now upsizes the driver of every net from 96 ps up first (a resized driver
keeps its wire, so the extracted parasitics stay valid) and buffers only what
is still over the limit. Nets from 96 ps are included because the router
also reroutes untouched wires: with only the nets over 100 ps sized, one such
net went from 99.2 to 106.2 ps after routing.

Hold repair needs about one buffer for each of 237 endpoints, since none of
them shares a fanin. Its margin is 5 ps: with 2 ps, the incremental route
moved a clock wire (a launch clock from 141.0 to 137.4 ps at FF) and a path
that the ECO never touched missed by 0.5 ps at sign-off.

=============================  ==============  ==============  ==============
Figure, B0 constraints          A0 layout       First ECO       ECO
=============================  ==============  ==============  ==============
Cells added / resized           --              386 / 16        246 / 40
Share of 7,521 cells            --              5.35%           3.80%
Setup WNS at SS                 +53.7 ps        +35.4 ps        +54.9 ps
Hold at SS / FF                 -3.6 / -2.2 ps  +14.0 / +3.5    +16.7 / +5.0
Data pins over 100 ps           168             0               0
Hold buffers, share of area     1.68%           4.03%           4.08%
=============================  ==============  ==============  ==============

The whole run on ``signoff/dfe_lane-b0.toml`` passed 28 checks and failed
only ``record``, since ``runs/signoff.csv`` had no row for ``dfe_lane-b0``::

    figures: ... setup_slack_ns=0.054945 hold_slack_ns=0.005041 ...
    SIGNOFF FAIL dfe_lane-b0 (not signed off): 28 passed; failed: record

The worst data transition at sign-off is 98.9 ps, on a net that the ECO did
not touch, so the margin there is small. Transition repair resized three
registers. The frozen check passed on the clock tree and the logic.

A second whole run, with ``--record``, wrote the B0 row into
``runs/signoff.csv`` and ended::

    figures: ... power_mw=57.696 period_ns=0.889 setup_slack_ns=0.054945 hold_slack_ns=0.005041 ...
    SIGNOFF PASS dfe_lane-b0: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

Unchecked
---------

The top's B0 ECO.
