Top fix stage on the extracted route
====================================

Run 11 ended with a clean detailed route of the top and a fix stage that
had just started. This run takes that route through the fix stage. Two
faults of the stage itself came first, and one of them had also made run
11's extracted figures wrong.

Extraction and the ECO route in one session
-------------------------------------------

The first fix session extracted the route, split 11 slow clock wires and
routed the 22 nets that this touched. The router read the whole design as
broken::

    nets rerouted: 22
        Completing 10% with 446230 violations.
        Completing 100% with 1574097 violations.
    Error2: bp.y() >= ep.y()( 11169 381357 ) ( 11169 381357 )
    Error: checkConnectivity break, net desc_data[166]

The zero-length segments (``bp.y() >= ep.y()`` with equal points) are what
extraction leaves in the routed wires of the session's database, as already
seen when the final stage had to write its database before extracting. Each
fix session now reads a SPEF that a session of its own extracted
(``flow/dfe_top/extract.tcl``). With that, the same 22 nets routed clean,
but the session took 79 minutes at eight threads (4,713 s), nearly all
of it in the incremental route, whose first pass sweeps the whole die
(about 30 minutes) before it repairs the few hundred violations that it
finds::

    Completing 10% with 173 violations.   elapsed time = 00:04:34
    Completing 80% with 439 violations.   elapsed time = 00:26:22
    (route drc report empty, antenna report empty)

So the split, the clock balance and the repair now share one session and
one incremental route.

Clock nets without parasitics
-----------------------------

That clean session still failed on its log::

    STA-1652] build/dfe_top/5_3_routed.spef line 1627564, pin clock_trim_28:8 not found

The clock stage names each buffer after the net that it drives. In the
SPEF, an internal node of such a net (``clock_trim_28:8``) then reads as a
pin of the instance, and the net is left without its parasitics. The final
stage has renamed these nets since run 08, but the fix stage did not, so
every figure that it measured left out the wires of the project's 131 own
clock nets, the trunks among them. Run 11's "extracted, before the fix
stage" figures are therefore wrong. With the nets renamed before
extraction, the same route reads:

==============================  =================  =================
Func, clean route extracted     Run 11 (fault)     Renamed (this run)
==============================  =================  =================
Setup WNS, SS                   -120.8 ps          +28.3 ps
TNS, SS                         -9,304.2 ps        0.0 ps
Hold, SS                        -129.6 ps          -21.1 ps
Hold, FF                        -81.2 ps           -30.3 ps
Taps at FF (register means)     321.4 to 482.8 ps  512.1 to 583.1 ps
Lane clock pins at FF           172.3 to 219.9 ps  373.6 to 429.2 ps
==============================  =================  =================

The worst hold paths run from the west edge stage into lane 6, whose clock
pin is the latest of the eight::

    Startpoint: g_lane[6].u_west/lane_desc_data[94]$_DFF_P_
    Endpoint: g_lane[6].u_lane (rising edge-triggered flip-flop clocked by core_clk)
    -21.1   slack (VIOLATED)

The extracted taps spread over 71 ps at FF, and the lanes' pins over 56
ps, so the balance that the global route set up did not survive routing.
The balance on the extracted wires now takes its goal from the latest lane
pin plus the lane's insertion (429.2 + 167.6 ps at FF), adds one delay
buffer for each 14 ps that a tap or a lane pin falls short, and takes out a
tap's own delay buffers where the tap is late. On this route that adds 38
delay buffers to the taps and 15 to the lane leaves, and removes none.

Static IR drop of the route
---------------------------

The signoff command's power and ir checks were run on the routed database
before the fix stage, with the nets renamed as above, through a copy of
``signoff/dfe_top.toml`` outside the repository that only points at that
database. The run 10 grid, which lands M8 in every strip and channel,
brought the drop from run 08's 28.5% down to::

    PASS  power        4 of 4 items passed, 506 s
    FAIL  ir           0 of 2 items passed, 1445 s
        fail drop/VDD: 4.395 % (at most 2), 30.8 mV at g_lane[4].u_lane (96.525, 344.205)
        fail drop/VSS: 2.7626 % (at most 2), 19.3 mV at g_lane[2].u_lane (96.525, 219.609)
    figures: power_mw=482.2

Every node over the limit is a lane's own. The analysis gives each lane's
57.65 mW to one node, and the eight lanes read 26.2 to 30.8 mV on VDD and
17.3 to 19.3 mV on VSS there. The top's own cells drop at most 12.4 mV on
VDD (1.8%) and 5.9 mV on VSS (0.8%), in the channels between the lane rows.

The check's own script, with ``write_pg_spice`` in place of the analysis,
shows how that node is joined. It is tied by 1 mohm to the middle of each of
the lane's 21 VDD stripes on M6, and nowhere else::

    R950630 ITermNode_M1_96525_344205 Node_M6_96525_290205 R=1.000000e-03
    ...     (21 resistors, one for each stripe, all at x = 96.525 um)
    R3207331 Node_M6_25040_344205 Node_M7_25040_344205 R=2.050000e+00
    R3207330 Node_M6_25040_344205 Node_M6_26960_344205 R=2.533333e+00

The top's M7 straps land on every stripe each 1.92 um, about 75 landings a
stripe across the lane. The model draws the lane's 82 mA through the one
column of landings at the lane's middle instead, so about 8 mV of the 30.8
falls in those 21 vias alone, where the lane's cells in fact draw their
current over the whole width. The lane's own run, fed over all its M6
straps, leaves out the same stripes. So the check reads the top's share of
the drop at a lane far above what the grid gives, and this stands as a
fault of the check for a hardened block, not yet measured another way.

Fix stage
---------

The fix session reads the renamed route's SPEF, plans the balance, splits
every clock-buffer input over 95 ps (17 on this route), adds the 53 delay
buffers, and repairs. Two more faults of the session were found on the way:

- With only the SPEF read, the changed nets carried no parasitics, and
  setup repair started from -163.8 ps after the clock edits and the
  transition repair (979 buffers). Placement
  estimates read ahead of the SPEF stopped ``repair_design`` with
  ``EST-0104 inconsistent parasitics state``. Repair now times every net on
  placement estimates once the clock edits are made.
- Setup repair stopped at once with ``GRT-0703 No segment was found in the
  routing that connects to the pin position`` under the incremental global
  route. It now runs with ``-skip_buffer_removal``.

The session that ran through::

    slow clock wires split: 17
    clock balance on extracted wires: 53 delay buffers added, 0 taken out
    [INFO RSZ-0038] Inserted 543 buffers in 319 nets.       (transition to 97.5 ps)
    final |  0 | 168 | 12 | 0 | 10 | +0.0% | -60.312 | ... | u_core_reset/u_sync/stage1$_DFF_P_/D
    [INFO RSZ-0032] Inserted 713 hold buffers.
    cells added, resized or moved: 1690
    nets rerouted: 3010
    [INFO DRT-0199]   Number of violations = 8462.   (first pass)
    [INFO DRT-0199]   Number of violations = 303.
    [INFO DRT-0199]   Number of violations = 0.      (seventh pass)
    balanced clock: taps 559.2 to 597.6, lane pins 383.2 to 414.8, lead 182.8 ps at FF

The route stayed clean, with no antenna violation, but the balance fell
short of its plan: the taps still spread over 38 ps and the lane pins over
32 ps, and the lanes' lead is 15 ps past their insertion. The split
buffers, which the plan did not see, and delay buffers that take 23.5 ps
each at SS and more than 14 ps at FF both moved the branches.

Final database
--------------

The database was built from commit 83b8856. Timed on the final stage's extracted wires, at each level alone and flat
across both levels with each lane copy's SPEF:

=======================  ===========  ===========  ============
Top, ps                  Route (12a)  Final        Flat
=======================  ===========  ===========  ============
func setup, SS           +28.3        -45.2        -45.2
func TNS, SS             0.0          -653.0       -644.6
func hold, SS            -21.1        -1.9
func hold, FF            -30.3        -26.4        -39.2
shift setup, SS                       -25.1        -25.1
shift hold, FF                        -34.0        -34.0
hold buffers             2,064        2,634
hold-buffer share        5.79%        6.97%
=======================  ===========  ===========  ============

The repair on placement estimates did not carry over to the extracted
wires: setup got worse and hold barely moved. The worst setup path is a
write of the register block in the south strip to row 3's stage at the
north end, launched 173 ps after its capture at SS::

    Startpoint: u_reg_block/evi_base[0]$_DFF_P_
    Endpoint: g_row[3].u_row_stage/lane_wdata[0]$_DFF_P_
                      983.5  983.5   clock network delay (propagated)
                      810.9 1699.9   clock network delay (propagated)
    (13 repeaters, BUFx3, between the two)
                             -45.2   slack (VIOLATED)

The taps are evened at FF, where a delay buffer takes about 14 ps. The
south taps reach their arrival through some 25 delay buffers and little
wire, while the row taps reach it through the trunk's wires; at SS a delay
buffer takes 23.5 ps and the wires grow much less, so the south taps run
late there. One goal at FF cannot hold both corners with branches made so
differently.

The second worst is the reset port into its synchronizer, under
``set_max_delay 889 -ignore_clock_latency``::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_core_reset/u_sync/stage1$_DFF_P_
    896.0 ^ g_lane[6].u_east/res_data[30]$_DFF_P_/CLK  (the port's reference pin)
    913.3   data arrival time
    868.6   data required time
    -44.7   slack (VIOLATED)

The port's input delay refers to a register's clock pin, so its latency
stays in the arrival while ``-ignore_clock_latency`` takes it out of the
bound. With the input delays of both reset ports set on their clocks
alone, in a copy of the SDC read on this database, both reset paths pass
(+851.3 and +750.9 ps) and the TNS goes from -653.0 to -608.3 ps; the
shift mode's -25.1 ps is the same path. The worst hold paths go from the
descriptor ports into lane 1's west edge registers, against the mean tap
arrival that the port budgets refer to.

The B0 ECO stage was tried on this database. Under the B0 constraints it
found 198 hold endpoints short of the 10 ps uncertainty (-31.4 ps at FF)
and 1,020 pins over 100 ps, so the A0 fix stage's transition repair to
97.5 ps, made on placement estimates, did not hold on the extracted wires
either. Its repair came to 4.18% of the top's cells, over the 4% that the
ECO may disturb, and the stage stopped there as it must::

    [INFO RSZ-0038] Inserted 612 buffers in 688 nets.
    [INFO RSZ-0032] Inserted 241 hold buffers.
    disturbed 1074 of 25701 top cells without taps, 4.18% (at most 4%)

Scan shift passes on all 68 chains of the final top and on the lane's 8,
and fails on chain 3 alone of a lane netlist with that chain broken.

What follows from this run
--------------------------

- The reset ports' input delay must not refer to the tree. That changes
  the SDC, which every stage of the top reads, so the top is built again
  from its floorplan.
- The south taps' delay must be made so that it scales with the corner as
  the row taps' wires do, or the taps must be evened at SS as well as FF;
  a chain of some 25 buffers cannot do both.
- The fix stage must repair on the parasitics that sign-off reads. With the
  SPEF alone the resizer timed its new nets without wire, and with
  estimates ahead of the SPEF it stopped. Repair in a session after the
  clock edits are routed and extracted, with only hold and setup buffers
  left unextracted, is the next thing to try.
- The balance on extracted wires needs a second round after the split,
  which costs another incremental route (about an hour), or a split that
  the clock stage makes before routing.

Whole sign-off run
------------------

``signoff run signoff/dfe_top.toml -j 10`` on the final database took
about 85 minutes::

    SIGNOFF FAIL dfe_top (not signed off): 24 passed; failed: crossings;
      open: ir, slack, clocks, electrical, record
    fail setup/func/SS: -0.048871 ns, core_rst_n to u_core_reset/u_sync/stage1$_DFF_P_/D;
      51 of 8135 endpoints miss, by 0.6571 ns in all
    fail hold/func/FF: -0.024993 ns, desc_data[145] to g_lane[1].u_west/lane_desc_data[33]$_DFF_P_/D;
      135 of 8120 endpoints miss, by 1.185 ns in all
    fail port_skew/func/SS/core_clk: 0.078295 ns (at most 0.04445), 3 of 1744 port registers over
    fail slew/func/SS: 1 pins over; worst g_row[3].u_row_stage/_389_/A2 0.1555 ns
    fail drop/VDD: 4.3947 % (at most 2), 30.8 mV at g_lane[4].u_lane (96.525, 344.205)
    fail drop/VSS: 2.7626 % (at most 2), 19.3 mV at g_lane[2].u_lane (96.525, 219.609)
    PASS  drc          3 of 3 items passed    (385 of 1925 windows)
    PASS  lvs          7 of 7 items passed

The crossings check failed only because the pending row for the reg_clk
chain's ports no longer covered a failure; the row is removed. The record
check waits for a first run with ``--record``. Against run 08's whole run,
the slack misses are of the same size, transition went from 9 pins to 1,
IR drop from 28.5% to 4.39%, and port skew from 139 registers over the
window to 3.

The project's targets script on the same database passes utilization,
outline, channels, reserved M7 tracks, SLVT shares (top 20.9%) and
hold-buffer shares (top 7.87% of cell area, 2,965 cells), and fails lane
plus top IR drop (5.09% and 3.47%, on the top figures above) and the lane
clock pins at SS (lane 2's registers 64.2 ps from the top's, 36.5 ps at
FF).

Unchecked
---------

The B0 ECO stopped on its disturbance limit, so the B0 top has no
database. The SDC fix for the reset ports was checked only in a copy read
on this database; the flow has not been run with it.
