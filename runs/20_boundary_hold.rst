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

Own checks
----------

``make signoff`` stopped at the B0 first pass (below), so the own checks
were run by hand from the same build. ``make xcheck formal scan-shift``
pass, each with its planted fault failing, with the scan shift on all 68
top chains and the lane's 8. The A0 part of ``make targets`` passes every
target, and its IR stand-in and reserved-track faults fail as they must::

    PASS  SLVT share engine        at most 32% of cells      18.0% (16019 of 89090, 8 lanes)
    PASS  hold buffers dfe_top     at most 10% of cell area  9.35% (3932 cells, 380.9 um2)
    PASS  static IR drop VDD       lane plus top at most 3%  1.58% (lane 0.69 + top 0.88)
    PASS  static IR drop VSS       lane plus top at most 3%  2.15% (lane 0.70 + top 1.44)

The 11 cells of the hold stage add 0.02% of cell area to the top's hold
buffers (run 19: 9.33%). The B0 part of ``make targets`` was not run,
since no B0 top was built.

B0 first pass
-------------

With 13 ps at 143 boundary clock pins the first pass changed 103 cells
(run 19: 93) and rerouted 188 nets, and its incremental route ended with
one short on M6::

    disturbed 103 of 28994 top cells without taps, 0.36% (at most 4%)
    nets rerouted: 188
    Routing violations: 1

    violation type: Short
        srcs: inst:g_lane\[0\].u_lane net:u_table_command/net5951
        bbox = (21.9780, 55.2320) - (21.9950, 55.2640) on Layer M6

The net runs from ``u_table_command/wire5951`` in the west strip
(20.8, 76.1 um) down to ``u_table_command/_1044_`` in the south strip
(38.0, 22.4 um), along lane 0's west edge, and the router laid it on an
M6 track whose wire overlaps the lane's M6 obstruction by 17 nm. The
retry added after this stop took the net out and routed it again twice,
and each time the short came back in more places (2, then 3 shorts at
y = 53.5, 55.2 and 56.4 um), so the stage stopped again after 65 minutes.
A retry of the same net does not mend it. A trial by hand on the failed
database, outside the flow, drew 0.1 um M6 obstructions beside both
side edges of every lane and routed the net again. The router's first
iterations reported 1,850 violations, because the routed wires already
there lie on those strips, so the trial was stopped. An obstruction drawn
after routing does not serve. The next step is to keep that one net off
M6 beside the lanes, or to keep the ECO's legalization from moving cells
along the lanes' edges. Neither has been tried. The B0 last pass, the B0 whole run and the B0 targets
were not run on this build, so the 25 ps slew margin and the 13 ps at
the boundaries are not yet judged at sign-off.

Not run or not met
------------------

- The top's B0 revision: not built on run 20 (first pass stopped on the
  short above). Its last whole run is run 19's, SIGNOFF FAIL.
- Flat timing: hold -0.9 ps at FF on one endpoint, with the cause above.
- Static IR of the top: the ``tool:`` row, with the same figures as runs
  12 to 19.
