Top placement in strips and its clock trees
===========================================

The engine top was rebuilt from synthesis on the signed-off lane's views
(run 06), with the units moved into their strips after global placement, the
top's four chains stitched, and the clock trees of the plan.

Placement in the strips
-----------------------

Run 05 left the register block in the channel of rows 1 and 2. Region
constraints did not serve: the global placer diverged at its first step with
them (``GPL-0304 RePlAce diverged at initial iteration``), and the detailed
placer then pushed every cell that was not a member out of the regions, port
buffers too, and stalled in its search. The global placement stage now moves
each unit's cells once to the nearest spot of its strip (south strip: the
register port, crossing, register block and broadcast root; west strip of
each row: that row's stage and both descriptor sides; east strip: both
result sides), and legalization keeps them there::

    strip south: 2142 cells, 2.8% of its area
    strip west_0: 1087 cells, 12.6% of its area
    strip east_0: 396 cells, 5.2% of its area

Placed timing at SS with ideal clocks went from -1.2 ps (run 05) to +11.3 ps,
with 21,001 cells and 23.9% SLVT.

Chains
------

::

    Scan flops: 85 on reg_clk, 2967 on core_clk
    Chain 0: 989 flops, ...
    Chain 3: 85 flops, from u_reg_port/u_ack_sync/stage1$_DFF_P_ to u_reg_port/reg_rdata\[30\]$_DFF_P_

Clock trees
-----------

The tree builder, given the whole core_clk net with the lanes on it, made a
macro tree of the eight lane pins and the nine clock gates and balanced it
against the register tree. The lanes' lead came out near the lane's own
insertion delay (265 to 309 ps at SS), but the gates were clocked with the
lanes, so the gated registers were about 200 ps early, and hold repair
stopped::

    [INFO RSZ-0032] Inserted 6941 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With the lanes taken off the net the register tree alone still spread the
strips' registers from 392 to 508 ps at FF, row 0 early and row 3 late, with
long-wire buffers added after its balancing. Buffers every 80 um along its
wires did not change the spread (378 to 493 ps). A second call of the tree
builder for the lane pins alone stopped with ``CTS-0065``.

The clock stage now builds the plan's structure itself:

- a register trunk and a lane trunk from the port up the central channel,
  each split at the middle of the engine and again between rows, so each
  row's tap is the same wire length from the port;
- a register tap for each row's west and east strip, two for the south
  strip's ungated registers and one for its clock gates, with the tree
  builder's leaf trees below them (``-clk_nets``, the gated nets named);
- delay buffers ahead of the south taps until every tap's mean arrival is
  within 10 ps of the latest at FF (95 buffers), and ahead of the east lanes'
  leaves until all eight lane pins are within 10 ps (20 buffers);
- delay buffers ahead of the register trunk until the lanes' mean lead at FF
  is within 10 ps below the clock tree path of the lane's FF view (168 ps).

The tree builder's wire repair had copied one tap buffer onto another branch,
which bypassed the tap's delay buffers and left one register at 137 ps; each
such copy now takes its tap's input. After repair, at the stage's estimate::

    lane               corner    pin_ps    top_ps   lead_ps
    g_lane\[0\].u_lane     SS     472.9     740.0     267.1
    g_lane\[1\].u_lane     SS     498.4     740.0     241.6
    g_lane\[0\].u_lane     FF     323.4     484.3     161.0
    g_lane\[1\].u_lane     FF     321.2     484.3     163.1

    wns SS 1.4 ps
    hold SS 5.0 ps
    hold FF 2.0 ps
    hold buffers 5429, 395.8 um2, 10.46% of 3782.6 um2 of cells

================================  ==================  ==================
Figure                            Tree builder, whole  Own trunks and taps
================================  ==================  ==================
Register arrival at FF            392 to 508 ps       474 to 503 ps
Lane lead at FF                   138 to 173 ps       161 to 163 ps
Hold buffers                      6,941, stopped      5,429
Setup WNS at SS after repair      not reached         +1.4 ps
================================  ==================  ==================

Hold buffers
------------

Most hold buffers (1,971 of the chains) sit on the descriptor inputs. The
port budgets count from the register nearest the mean arrival, and with about
480 ps of clock latency at FF the 5% early and late derates on the two clock
paths take about 48 ps, which an input path with a 0 ps minimum delay must
cover with buffers. The share, 10.46% of the top's cell area, is already over
the 10% that the specification allows after B0. Less latency (fewer and
stronger trunk stages) and delay cells for hold repair are the next steps.

Global route
------------

Global routing of this database had not finished after an hour in the
router's maze stage, and was stopped. Separate runs with one congestion
iteration (``-allow_congestion -congestion_iterations 1``) show why::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1318151        379189           28.77%            10 /  2 / 5793
    M3             1679091        460174           27.41%             1 / 14 / 33274
    M4             1277210        277948           21.76%            10 /  2 / 5978
    M5             1237568        204758           16.55%             2 /  9 / 9363
    M6              797367         99844           12.52%             8 /  1 / 2387
    M7              569700         37018            6.50%             1 /  5 / 1737
    Total          6879087       1458931           21.21%            32 / 33 / 58532

Of the overflow counted at the congestion markers, 80% (28,742 of 35,933)
lies in gcells of zero capacity, just inside the lanes' west and east edges.
The lane's abstract covers the whole lane with an obstruction on M1 to M6,
its own pins on M4 and M6 included, so the router finds no capacity in the
gcell of any lane pin, and that overflow cannot be removed by iterating. The
detailed router's pin access reaches all of them (no pin without an access
point). With the 5,429 hold buffers removed the total fell only to 54,661,
so they are not the cause.

Cutting the obstruction back around each pin by one track pitch (to 1.2 um
from the edge, on M4 and M6) left slivers of obstruction a pitch from each
pin, and the detailed router's pin access then failed::

    [ERROR DRT-0073] No access point for g_lane\[0\].u_lane/desc_data[0] (dfe_lane).

The other global router (``global_route -use_cugr``) on the same database
ended worse, with 162,912 of wire overflow on 18,559 nets, its bottleneck on
M4 at the west edge of lane 2.

An abstract with the lane's own shapes (``-bloat_factor 2``) in a 2 um band
along both pin edges, and the whole-lane obstruction elsewhere, kept pin
access and left 51,048 of overflow after one iteration, so the pins are only
part of the cause. Of the overflow marked over lanes 0 and 2 in rows 0 and 1,
almost all is vertical, on M7, on nets that repair buffered from the
broadcast root (``u_table_command/net...``): the root sits in the south strip
at x = 40 to 120 um, and its repeaters were placed in the channels on the
straight way to the row stages, so the wires climb over the lanes on the
only free layer. One clock tap net (``register_clock_tap_west_0``, with the
tree's double-spacing rule) also crosses the corner of lane 0 to a leaf
buffer that the tree builder put in the south strip.

The next runs keep the broadcast's repeaters in the south and west strips
(or place the root at the south-west corner), give the lane's abstract an
open band at its pin edges, keep each tap's leaf tree in its own strip, and
judge the result at global route.

Unchecked
---------

Routing, extraction, the top's whole sign-off run, the top's IR drop with the
bump feed points, flat timing across both levels, the scan shift simulation
of the top and the targets that need the routed top.
