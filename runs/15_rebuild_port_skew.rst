Rebuild on a new machine and the port-register skew
===================================================

The build folder was lost with the machine, so run 15 rebuilds both levels
from an empty folder with ``make``. The lane keeps four threads. The top
now runs at twelve, since it routes four times (the route, the fix stage
and the two repair stages on extracted wires).

Lane
----

The lane came out as in runs 06 and 11, and so did its B0 ECO::

    func: wns SS 53.7 ps, hold FF 2.8 ps, 222 hold buffers, 1.68% of 964.7 um2
    SIGNOFF PASS dfe_lane: 28 passed
    SIGNOFF PASS dfe_lane-b0: 29 passed

Top to the repair stage
-----------------------

Every stage up to global route gave run 13's figures, as did the fix
stage's clock balance and the repair stage, although detailed routing now
runs at twelve threads. Stage times on this machine::

    5_1_grt 528 s, 5_2_route 1206 s, 5_4_fix 1341 s, 5_5_repair about 20 min

    5_2_route: Routing violations: 0
    5_4_fix:   slow clock wires split: 17, 45 delay buffers added, 1 taken out,
               nets rerouted: 3428, Routing violations: 0
    5_5_repair: nets over 90 ps: 1184, nets rerouted: 3823, Routing violations: 0

Port-register skew
------------------

Run 13's whole sign-off run had two of lane 1's descriptor registers
(``g_lane[1].u_west/lane_desc_data[21]`` and ``[25]``) 46.8 ps after the
mean of the 1,744 port registers at SS, against 5% of the period
(44.45 ps). The last repair stage now measures the same skew on its own
view, which found 1,745 registers on ``core_clk`` and 82 on ``reg_clk``::

    port skew core_clk SS: 1745 registers, mean 859.5 ps, worst +54.6 ps at g_lane[1].u_west/lane_desc_data[21]$_DFF_P_/CLK, 2 over 44.45 ps
    port skew core_clk FF: 1745 registers, mean 559.9 ps, worst +27.5 ps at g_lane[3].u_west/lane_desc_data[8]$_DFF_P_/CLK, 0 over 44.45 ps

The stage's view reads 7.8 ps more than sign-off did on the same route. Both
registers are placed at the foot of the west strip, on a leaf of the
south-west tap (``clkbuf_4_5_0_register_clock_tap_south_west``, 14 loads),
whose registers arrive at 910 to 914 ps at SS. That tap reaches its goal
through 18 delay buffers, and the south taps' delay buffers grow more from
FF to SS than the row taps' trunk wires (run 13's record).

The stage upsizes the leaf driver of each register within 5 ps of the bound.
One step took the worst register from +54.6 to +46.0 ps on the stage's
view. Further steps made it later (+48.2 and +52.8 ps), because the larger
buffer loads the net above it, so the stage takes one. The resized cell
left the estimates inconsistent, and the first try stopped in transition
repair with EST-0104 (inconsistent parasitics state). The stage now reads
the parasitics again after the resize.

Moving such a register to a leaf of another tap would remove the cause,
but it changes two clock nets whose extracted wires the stage reads, and it
was not tried.

Last repair stage
-----------------

With one step of upsizing, the stage's log on run 15 read::

    before: setup -28.4 ps, setup endpoints over 5, hold endpoints over 1
    clock drivers upsized: 2
    port skew core_clk SS: 1745 registers, mean 859.5 ps, worst +46.0 ps at g_lane[1].u_west/lane_desc_data[21]$_DFF_P_/CLK, 2 over 44.45 ps
    nets over 100 ps: 307
    after: setup 4.4 ps, setup endpoints over 0, hold endpoints over 0
    cells added, resized or moved: 607
    nets rerouted: 933
    Routing violations: 0

Final database
--------------

The final stage's extracted timing (``reports/6_final_timing_*.rpt``)::

    func: wns SS -7.6 ps, tns SS -12.7 ps, hold SS 18.9 ps, hold FF 4.3 ps
    func: hold buffers 3239, 315.8 um2, 7.99% of 3955.2 um2 of cells
    shift: wns SS 687.1 ps, hold FF -8.0 ps

Three endpoints miss setup (-7.6, -4.1 and -1.1 ps), all from the register
block in the south strip to row 3's stage, the same kind of path as in run
13: ``u_table_command/slot[2]`` launches at 911.5 ps and
``g_row[3].u_row_stage/lane_sel[1]`` captures at 1,644.6 ps (one period
later). The stage had read +4.4 ps on extracted wires and estimates. The
report lists no pin over the transition limit at SS or FF. The shift hold
figure is the flow's view only (run 14's record).

==========================  ================  ================
Figure (flow's view)        Run 13 final      Run 15 final
==========================  ================  ================
Setup, func SS              -28.4 ps          -7.6 ps
TNS, func SS                -48.5 ps          -12.7 ps
Hold, func FF               -0.1 ps           +4.3 ps
Pins over 150 ps            44                0
Hold buffers                8.06%             7.99%
Cell area                   3,909.8 um2       3,955.2 um2
==========================  ================  ================

Whole sign-off run
------------------

``signoff run signoff/dfe_top.toml -j 12`` took 41 minutes. It passed 25
checks, among them DRC, LVS, electrical (no pin over the transition
limit) and the port-register skew. What stayed open::

    fail setup/func/SS: -0.007558 ns (at least 0), u_table_command/slot[2]$_SDFF_PN0_/QN to g_row[3].u_row_stage/lane_sel[1]$_DFF_P_/D; 3 of 8135 endpoints miss
    fail slew/func/TT: 60.011 ps (at most 60), u_reg_block/esi_base[3]$_DFF_P_/CLK; 1 of 3052 pins over
    fail drop/VDD: 4.3949 % (at most 2)   (the tool: row)
    fail drop/VSS: 2.7627 % (at most 2)

Hold is met in both modes at every corner. The electrical check failed only
because its pending row no longer had a miss to cover. The row is removed.
The clock-pin slew miss is new in this run and was not traced.
