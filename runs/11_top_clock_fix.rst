Top rebuilt with its clock evened on extracted wires
=====================================================

Run 10 took the top to global route with a new grid and a clock balance on
global-route wires. This run rebuilds both levels from an empty build
folder on a new machine, with `make` from the committed files, and takes the
top to GDS with three changes: the reg_clk chain's ports and the chain hold
paths in func mode (see the specification, section Test), repeaters kept off
the lanes (section Floorplan), and a fix stage that splits slow clock wires,
evens the clock and repairs the last misses on the extracted wires.

Lane rebuilt
------------

The lane's targets now keep four threads whatever the top runs at, since a
run repeats exactly only at the same count. From the empty folder the lane
came out as in run 06, to the figure::

    wns SS 53.7 ps, hold FF 2.8 ps, hold buffers 222, 1.68% of 964.7 um2
    lead ff 71.7 ps, lead ss 128.5 ps
    SIGNOFF PASS dfe_lane: 28 passed

and its B0 ECO as in run 09 (hold FF 5.0 ps, 286 of 7,521 cells without
taps disturbed, 3.80%), with ``SIGNOFF PASS dfe_lane-b0: 29 passed``. The B0 lane's
abstract is the A0 lane's, byte for byte, so the B0 top places it in the
same slots.

Placement and clock tree
------------------------

::

    placed:        wns 24.3 ps, hold 22.1 ps (ideal clocks), 20,834 cells, SLVT 23.4%
    clock tree:    wns SS 0.1 ps, hold FF 2.1 ps, 1,713 hold buffers (5.03%)
                   lane lead at FF 160.6 to 163.0 ps against 167.6 ps

Clock balance on global-route wires
-----------------------------------

A first try of this run kept run 10's rounds, with each round's latest
arrival as its goal. Its log showed why the rounds never settled: the
second global route in the session left routes missing, with
``EST-0026 Missing route to pin`` on over 1,000 pins, among them the
``core_clk`` port net's, so every round after the first measured broken
wires. Round 4 read the lane pins from 373.0 to 439.3 ps at FF. The stage
now inserts once, from the first route's arrivals::

    clock balance on routed wires, before: taps 480.0 to 514.7, lane pins 321.9 to 373.4, lead 141.2 ps at FF against 167.57384 ps
    clock balance on routed wires: 29 delay buffers

Global route
------------

No overflow, and after repair on the route's wires::

    wns SS 2.2 ps, tns SS 0.0 ps, hold SS 9.6 ps, hold FF 2.0 ps
    hold buffers 2064, 208.4 um2, 5.79% of 3600.8 um2 of cells

Run 10 stood at -15.6 ps at the same stage. Three pins are left over 150 ps,
two of them clock pins on the west side of row 2::

    lane_clock_leaf_4/A   189.82 ps
    clock_trim_4/A        189.68 ps
    wire2702/A            164.46 ps

Each is fed by a repair buffer that drives about 130 um of wire from the
vertical channel to the west strip. In a trial session on this database a
16-drive buffer in place of the driver still read 175 ps, so the wire sets
the figure. A buffer at the wire's elbow (at 18.0, 288.5 and 11.4, 404.1
um) brought both under 120 ps. The fix stage now does this on the
extracted wires for every clock-buffer input over 95 ps, which also keeps
the frozen tree within the B0 limit of 100 ps.

Detailed route
--------------

The first detailed route ran about 100 minutes at eight threads and then
went down by about three violations a pass::

    [INFO DRT-0199]   Number of violations = 4477.   (first pass)
    [INFO DRT-0199]   Number of violations = 917.
    [INFO DRT-0199]   Number of violations = 562.
    [INFO DRT-0199]   Number of violations = 263.
    ...
    [INFO DRT-0199]   Number of violations = 231.    (tenth pass)

The router's report after the tenth pass::

    116 Short, 94 Metal Spacing, 11 Lef58EolKeepOut, 10 Lef58SpacingEndOfLine
    219 on M6, 4 each on M2, M4 and M5
    by x: 77 at 22 um, 76 at 183 um (the lanes' west edges),
          42 at 171 um, 32 at 332 um (their east edges)

    violation type: Metal Spacing
        srcs: net:g_lane\[7\].lane_res_data\[36\] net:VDD
        bbox = (332.2910, 427.6480) - (332.3540, 427.6800) on Layer M6

The VDD shape there is one of run 10's M6 bars, from 332.354 to 345.886 um,
200 nm from lane 7's east edge, where the lane's M6 pins lie. A search of
the grid found no other M6 supply shape within 3 um of a lane edge inside
the lanes' rows, which is why run 08, without the bars, routed clean. The
route was stopped. The route stage now cuts each bar back to 1.5 um from a
lane's edge before routing, with the vias and landing pieces that stood on
the part cut away; on the global-route database that touched all 246 bars,
removed 328 vias and landing pieces, and left both supplies connected.

The second detailed route, with the bars cut back, ended clean after 83
minutes at eight threads::

    M6 bars cut back at lane edges: 246, vias and landing pieces removed: 328
    [INFO DRT-0199]   Number of violations = 4249.   (first pass)
    [INFO DRT-0199]   Number of violations = 506.
    [INFO DRT-0199]   Number of violations = 165.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Routing violations: 0

Extracted, before the fix stage
-------------------------------

The fix stage's first session extracted the clean route and timed it in
func mode before any change::

    wns SS -120.8 ps, tns SS -9304.2 ps, hold SS -129.6 ps
    wns FF 234.3 ps, hold FF -81.2 ps
    setup endpoints over 198, hold endpoints over 227

So the extracted layout is far from the global route's +2.2 ps, as in
run 08, and the clock is the first suspect. These figures turned out to be
wrong: the session read a SPEF in which the project's own clock nets had
lost their parasitics (STA-1652), and with those nets renamed the same
route reads +28.3 ps of setup and -30.3 ps of hold (run 12). The same session then split 11
clock wires over 95 ps, seven of them the west-side wires to the taps and
lane leaves, for example::

    clock load lane_clock_leaf_4/A: buffer clock_split_2 at 18.0, 288.5 um
    slow clock wires split: 11

Unchecked
---------

The fix stage (split clock wires, clock balance and repair on extracted
wires) had started on this route when this record was written, and its
result, the extracted timing, the final database, the top's IR drop with
the run 10 grid, the whole sign-off run, flat timing and the top's B0 ECO
are not yet measured. The cut of the bars lives in the route stage; the
grid stage still draws them 200 nm from the lanes' edges.
