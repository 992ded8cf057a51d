Clean rebuild with a hold stage on the final wires
==================================================

Run 19 is ``make -j3 signoff`` on a new machine with an empty build
folder, started at commit a97d0bb. Two flow changes were committed while
the lane was building and before the stages that they change ran, so the
top's stages from 5_8 on and its B0 ECO are those of commit 54095c7. Every
level was rebuilt from synthesis.

Changes
-------

- A hold stage on the top's final wires. The last repair meets hold with
  5 ps of margin on the wires before its full reroute, and in run 18 that
  reroute left lane 0's read-back bit 2.25 ps short at FF. The new stage
  5_8 extracts the last repair's route, and 5_9 repairs hold on those
  wires and routes only the nets of the cells that it adds.
- A last pass of the top's B0 ECO. The first pass repairs transition on
  placement estimates for the wires that it changes, and run 17's whole B0
  run read 4 pins over 100 ps after it. The last pass extracts the first
  pass's route, splits and repairs every net with a pin over 95 ps, repairs
  hold where the 10 ps uncertainty is not met, and routes only what it
  touches. The disturbance share counts the cells of both passes.

Rebuild
-------

The lane reproduced run 16's figures to the picosecond (setup +53.693 ps,
hold +2.756 ps, cell area 964.74 um2), and the top reproduced run 18's
stage by stage up to its last repair: global route +10.2 ps at SS with
2,365 hold buffers, the same 17 clock wires and 5 leaves split in the fix
stage, and the last repair's 903 cells and 30,970 nets routed clean.

The new hold stage found the same endpoint as run 18's whole run::

    before: setup 5.4 ps, setup endpoints over 0, hold -2.2 ps, hold endpoints over 1
    after: setup 5.4 ps, setup endpoints over 0, hold 2.3 ps, hold endpoints over 0
    cells added, resized or moved: 2
    nets rerouted: 4
    Routing violations: 0

The incremental route of 4 nets took 24 minutes, most of it in the
router's pin access over the whole top.

Sign-off of the top
-------------------

The top's whole run in ``make -j3 signoff`` took about 64 minutes, side by
side with the B0 ECO::

    PASS  slack        30 of 30 items passed, 2330 s
    OPEN  ir           0 of 2 items passed, 3559 s
            fail drop/VDD: 4.3973 % (at most 2), 30.8 mV at g_lane[4].u_lane (96.525, 344.205) [open: tool: ...]
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN dfe_top (not signed off): 28 passed; open: ir, record; not applicable: frozen, antenna, rebuilt, faults

=============================  =====================  =====================
Figure                         Run 18                 Run 19
=============================  =====================  =====================
Setup, func SS, TT, FF         +5.4, +146.2, +210.7   +5.451, +145.4, +210.5
Setup, shift SS                +678.8 ps              +678.8 ps
Hold, func FF                  -2.25 ps, 1 endpoint   +2.011 ps
Hold, func SS and TT           +19.3 and +12.0 ps     +19.1 and +14.0 ps
Clock-pin slew (figure)        44.4 ps                44.4 ps
Cells placed                   28,983                 28,985
Cell area                      4,072.1 um2            4,072.3 um2
DRC violations                 0                      0
IR, VDD and VSS                4.397% and 2.763%      4.397% and 2.763% (tool row)
=============================  =====================  =====================

Shift mode reads the same hold as func at every corner. The worst setup
path at SS is now the table command's window register to row 3's stage
(``lane_addr[4]``, +5.5 ps), and the worst hold at FF lane 0's read-back
bit 13 to row 0's stage (+2.0 ps). Only the tool row for IR and the record
are open.

B0 ECO and its sign-off
-----------------------

The first pass found 58 pins over 100 ps and 7 hold endpoints short,
split 47 slow nets and routed 168 nets clean. On its own extracted wires
the last pass then found 101 pins over 95 ps, 2 of them over 100 ps, the
worst on the input of one of the first pass's split buffers::

    before: setup 5.2 ps, hold 3.3 ps, hold endpoints over 0, pins over 95 ps 101
    slow nets split: 72
    disturbed 185 of 28985 top cells without taps, 0.64% (at most 4%)
    nets rerouted: 186

The flow's view of the result still has two pins over 100 ps, on the
inputs of two buffers that the last pass added (100.72 and 100.06 ps).
Its repair sized their drivers on placement estimates, with 10 ps of
margin, and the routed wires took them back over the limit. The B0 whole
run reads the same two pins, and a hold miss at FF on a descriptor input
that the flow's view had at +2.6 ps::

    fail slew/func/SS: 2 pins over; worst b0_last_split_60/A 0.1007 ns (at most 0.1), b0_last_split_57/A 0.1001 ns (at most 0.1)
    fail hold/func/FF: -0.000356 ns (at least 0), desc_data[366] to g_lane[3].u_west/lane_desc_data[30]$_DFF_P_/D; 2 of 8402 endpoints miss, by 0.000435 ns in all
    SIGNOFF FAIL dfe_top-b0 (not signed off): 27 passed; failed: slack, electrical; open: ir, record; not applicable: antenna, rebuilt, faults

Both rows had been taken out of the pending list before the run, since
the last pass was meant to meet them. They are back with these figures.
Against run 17's B0 run, the pins over 100 ps fell from 4 (worst
105.6 ps) to 2 (worst 100.7 ps), and A0's setup and clock-pin misses are
gone. The lane's B0 run gave SIGNOFF PASS with 29 checks.

Own checks
----------

``make signoff`` stopped at the B0 top's failure, so the own checks were
run by hand from the same build: ``make xcheck formal scan-shift
flat-timing`` while the B0 run was going, and ``make targets`` after it.
The four-state reset check, the credit load proof and the scan shift
(68 top chains and the lane's 8) pass, each with its planted fault
failing. Flat timing fails::

    func SS setup: wns -10.5 ps, tns -19.6 ps, 29834 endpoints
    func FF hold: wns -1.4 ps, tns -6.5 ps, 29834 endpoints
    shift SS setup: wns 722.8 ps, tns 0.0 ps, 29834 endpoints
    shift FF hold: wns -0.9 ps, tns -1.3 ps, 29834 endpoints

The four setup misses are port paths into the west strip (lane 1's
``desc_ready`` and lane 7's credit counter). The SDC refers port delays
to the register nearest the mean clock arrival. In the flat netlist that
is a lane register (lane 2's ``u_table_port/read_data[11]``, 831.6 ps at
SS), while the top's whole run, which sees the lanes as abstracts, refers
them to one of its own (lane 6's ``u_east/res_data[58]``). Run 17's
broadcast path into lane 3 (-9.8 ps) no longer fails. The hold misses are
across the boundary: lane 0's read-back into row 0's stage (-1.4 ps,
+2.0 ps with the lane's timing view) and row 3's broadcast into lane 6
(-0.9 ps). The lane's view is thus up to 3.4 ps optimistic for hold at
these pins, more than the hold stage's 2 ps of margin.

``make targets`` passes every target on A0, and its IR stand-in fails,
as it must, with lanes at 230 mW::

    PASS  SLVT share engine        at most 32% of cells      18.0% (16019 of 89081, 8 lanes)
    PASS  hold buffers dfe_top     at most 10% of cell area  9.33% (3923 cells, 380.0 um2)
    PASS  static IR drop VDD       lane plus top at most 3%  1.58% (lane 0.69 + top 0.88)
    PASS  static IR drop VSS       lane plus top at most 3%  2.15% (lane 0.70 + top 1.44)
    PASS  lane clock pins SS       lane registers within 44.5 ps of the top's   8 lanes, worst +25.5 ps at g_lane[3].u_lane
    TARGETS PASS: 0 failed

The top's hold buffers went from 8.92% of its cell area (run 17) to
9.33%, close to the 10% limit that binds after B0.

On the B0 databases the targets script first failed to take the lane's IR
figure, because it accepted only a run named ``dfe_lane`` and the B0 run
is named ``dfe_lane-b0``. With the revision's name accepted, it passes
every target there too (hold buffers: lane 4.09%, top 9.34%; SLVT share of
the engine 17.8%; IR sums 1.58% and 2.15%). The reserved-track fault case
then fails, as it must, on its wire at x 173.584 um.

Next
----

- Hold margin at the lane boundary: the hold stage and the B0 last pass
  need either the flat view or a margin above the view's 3.4 ps error.
- The B0 last pass should size the drivers of the nets that it splits
  with more than 10 ps of margin, or check its own result once more.
- Flat timing needs one reference register for port delays in both
  views.
