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
