Rebuild with hold margin at the boundaries
==========================================

Run 20 is ``make -j3 signoff`` on a new machine with an empty build
folder, started at commit eadcff5. The changes below were committed while
the lane and the top's early stages ran, before the stages that they
change. The top's stages up to its last repair ran with commit 0daaa45,
whose ``eco.tcl`` held a first version of the boundary procedure that
those stages do not call. Its hold stage ran at 28b1480, and its B0 ECO at
28bf396. Stage stamps follow file content, so the next ``make`` on this
build redoes the top from its fix stage.

Changes
-------

- Hold at the lane pins and input ports. The top's hold stage and both B0
  passes repair the registers that capture from an input port or a lane
  output, and the lanes' own clock pins, against a larger hold
  uncertainty than the clock's: 9 ps at A0 and 13 ps at B0. Run 19's flat
  timing read up to 3.4 ps less hold at the lane pins than the lane's
  views, and its B0 run read a descriptor input 3.0 ps worse than the
  flow's session of several corners.
- The B0 last pass frees its new split nets together with the nets that it
  repairs and sizes them with 25 ps of slew margin instead of 10.
- Flat timing refers the port delays to the register that the top's own
  session of the same mode and corner picks (``scripts/port_reference.tcl``).
  In the flat netlist the SDC's helper took the register nearest the mean
  arrival of all registers, lanes included.
- After run 20's B0 first pass stopped on a short, the incremental route
  takes out and routes again the nets that a remaining violation names, at
  most twice.

The first boundary procedure kept the paths of one search while the next
ran, and openroad stopped in ``sta::Path::vertex`` when tried on the
top's 5_5 database. The committed version reads each search at once.

Rebuild and hold stage
----------------------

The lane and the top reproduced run 19 stage by stage: lane SIGNOFF PASS
with 28 checks and its B0 with 29, top global route +10.2 ps at SS with
2,365 hold buffers, and the last repair's 903 cells and 30,970 nets routed
clean. The hold stage set 9 ps on 81 clock pins within 20 ps of a miss::

    before: setup 5.4 ps, setup endpoints over 0, hold -2.2 ps, hold endpoints over 1
    clock pins held to 9 ps of hold uncertainty: 81
    after: setup 5.4 ps, setup endpoints over 0, hold 2.0 ps, hold endpoints over 0
    cells added, resized or moved: 11
    nets rerouted: 21
    Routing violations: 0

The "after" line is read against the raised uncertainty. The flow's view
of the final database, at the clock's 5 ps, reads hold +5.8 ps at FF
(run 19: +2.0 ps).

Sign-off of the top
-------------------

The top's whole run ends SIGNOFF OPEN with 29 checks passed, among them
the record, and IR alone open on its ``tool:`` row::

    PASS  slack        30 of 30 items passed, 2101 s
    OPEN  ir           0 of 2 items passed, 2647 s
            fail drop/VDD: 4.3973 % (at most 2), 30.8 mV at g_lane[4].u_lane (96.525, 344.205) [open: tool: ...]
    SIGNOFF OPEN dfe_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

=============================  ========================  ========================
Figure                         Run 19                    Run 20
=============================  ========================  ========================
Setup, func SS, TT, FF         +5.451, +145.4, +210.5    +5.451, +145.4, +210.5
Setup, shift SS, TT, FF        +678.8 ps at SS           +678.8, +740.4, +776.5
Hold, func FF                  +2.011 ps                 +4.068 ps
Hold, func SS and TT           +19.1 and +14.0 ps        +19.1 and +14.0 ps
Hold, shift                    as func                   as func
Port skew, clock-pin slew      36.9 ps, 44.4 ps          36.9 ps, 44.4 ps
Cells placed                   28,985                    28,994
Cell area                      4,072.3 um2               4,073.2 um2
DRC violations                 0                         0
IR, VDD and VSS                4.397% and 2.763%         4.397% and 2.763% (tool row)
=============================  ========================  ========================

The IR check was run again as part of the whole run and reads what it
read on runs 12 to 19, so its ``tool:`` row stays.

Flat timing
-----------

With the ports referred to the top's own register, setup is met in both
modes, and one hold endpoint misses at FF::

    func SS setup: wns 5.5 ps, tns 0.0 ps, 29834 endpoints
    func FF hold: wns -0.9 ps, tns -0.9 ps, 29834 endpoints
    shift SS setup: wns 722.8 ps, tns 0.0 ps, 29834 endpoints
    shift FF hold: wns -0.9 ps, tns -0.9 ps, 29834 endpoints

The reference registers match the top's whole run where it names them
(lane 6's ``u_east/res_data[58]`` at SS in func). Run 19's read-back
miss is gone. The one miss left is row 3's broadcast bit 87 into lane 6
(``g_row[3].u_row_stage/lane_wdata[87]`` to ``e1_tbl_wdata[87]``), which
the top's session with the lane's FF view reads at +7.8 ps, so the view
is 8.7 ps optimistic there, not the 3.4 ps seen on run 19's read-back.
The view's hold check at ``tbl_wdata[87]`` is 130.5 ps. It has none of the
5% derates that flat timing applies inside the lane: late on the lane's
149 ps of clock tree from its pin to the register (7.4 ps), and early on
the 21 ps of buffers in front of it (1.1 ps). The top derates the lane's
delay arcs itself but sets no derate on its check arcs. The 4 ps added
at the lane pins covers the read-back side, where the lane's
clock-to-output arcs are derated, and falls short on the input side.
