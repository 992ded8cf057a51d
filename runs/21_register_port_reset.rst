Register port across a core reset, and a rebuild of both revisions
=====================================================================

Run 21 lays out both levels again on a new machine from an empty build
folder, after one RTL change to the register port. The lane's RTL did not
change, and it reproduced run 20 exactly. The top was built from synthesis
with the commits named below.

RTL change (e29557f)
--------------------

Two failing cases at reg_clk 5.0 ns and core_clk 889 ps:

- A COMMAND write raised at a reg_clk edge, with ``core_rst_n`` low for one
  core cycle 50 ps later, was taken by the port on the next reg_clk edge and
  crossed after the core domain had left reset. The core told a stale
  request only by the level it saw when it left reset, so it performed the
  write with the cleared staging row. Row 347 read 0 in every lane.
- A read of ID whose acknowledge was already in the reg_clk synchronizer when
  a core reset took hold returned 0, because the reset cleared the core's
  read word before the port captured it.

The port now counts its reg_clk edges in a Gray code. The core domain keeps
the count seen with its last low reset sample as a mark and sends it to the
port after the reset, and serves nothing until the port answers. The port
acknowledges a request raised at or before the mark itself, with a read
word of 0. The core's read word has no reset.

The bench's ``core_reset`` run now sends 22 requests raised before short
resets (all six tables, STAGE_1, STATUS read and write, CONTROL) and 6
raised after them, and the ``write_reset`` run sweeps a 30 ns reset over
100 positions against reads of ID and a staging word. On the RTL before the
change the two runs failed (for example ``lane 0 word 0 reads 00000000,
expected the old d55ef54d`` and ``reg_ack seen ... while core_rst_n was
low, with reg_rdata 00000000, expected dfe00008``). On the changed RTL all
twelve runs pass. Two mutants that the changed bench left alive (top 22, an
ESI write-data bit in lane 3, and lane 4, an address bit of group bank 0)
got read-back tests of their own in the ``reads`` run (c0f61c6, b19a552).

Other changes
-------------

- The top's shift SDC times ``scan_en`` as an input (4.0 ns, 0 ns) instead
  of holding it at 1.
- The hold stage repairs the lanes' clock pins against 14 ps (B0 18 ps), for
  the 5% derate on the lane's own clock tree that its views lack.
- Flat timing runs both revisions and judges hold at SS as well.

Top layout
----------

The top's fix stages ended with setup misses that their estimates did not
show::

    5_7 last repair   after: setup 5.1 ps           (estimate)
    5_9 hold, before: setup -18.2 ps               (routed wires of 5_7)
    5_9 after setup sizing: setup 3.0 ps            (estimate for new nets)
    6_final func:     wns SS -20.4 ps, hold FF 0.6 ps
    6_final shift:    hold SS -139.8 ps, hold FF -67.9 ps

The first miss was row 3's broadcast to lane 7, slowed by a hold buffer that
the driver carries for the short branch to lane 6. The second was
``desc_valid[4]`` to lane 4's ``desc_ready`` through a hold buffer that the
hold stage put at the port, whose routed net was slower than its estimate.
The shift hold miss is ``scan_en`` reaching the SE pins of late-clocked
registers through a single buffer, which the flow never timed because its
functional SDC holds ``scan_en`` at 0.

A last ECO stage (``5_11_last_eco``, 04f8b12) on the hold stage's extracted
wires puts three HB4 delay cells between the ``scan_en`` port and its first
buffer, sizes 17 gates for setup with a 10 ps margin, and repairs hold with
20 ps of setup margin kept::

    before: setup -20.4 ps, setup endpoints over 2, hold 0.6 ps, hold endpoints over 0
    scan_en delayed by 3 cells ahead of 1 loads
    after: setup 10.1 ps, setup endpoints over 0, hold -3.4 ps, hold endpoints over 2
    cells added, resized or moved: 24

The "after" hold figure is read against the raised boundary uncertainty
(9 ps at ports and lane outputs), not the clock's 5 ps.

The final database reads, in the flow's view of three corners::

    func:  wns SS 5.0 ps, hold SS 13.3 ps, wns FF 197.2 ps, hold FF 0.7 ps
    shift: wns SS 664.2 ps, hold SS 13.3 ps, hold FF 0.7 ps
    hold buffers 4179, 407.2 um2, 9.59% of 4247.8 um2 of cells

The flow's count takes only cells whose whole name starts with ``hold``, so
it misses the hold buffers inside the top's own hierarchy (rows, west and
east stages). The targets script counts every ``holdN`` cell and reads
12.03% (5,230 cells, 510.9 um2) against the 10% limit (run 20: 9.35%).

Sign-off of the top
-------------------

The whole run first failed crossings in shift mode: with ``scan_en`` no
longer held at 1 there, the reset synchronizers' data paths show in that
mode, and the reset entry listed func alone. The entry now names both modes,
and the run was started again. It ends SIGNOFF FAIL with 26 checks passed::

    fail setup/func/SS: -0.001122 ns (at least 0), desc_data[130] to g_lane[1].u_west/lane_desc_data[18]$_DFF_P_/D; 1 of 8494 endpoints miss
    fail port_skew/func/SS/core_clk: 0.048761 ns (at most 0.04445), g_lane[3].u_west/lane_desc_data[40]$_DFF_P_/CLK at 0.8891, mean 0.9379; 78 of 1744 port registers over
    fail cell_area_um2: 4247.8, recorded as 4072.3 (within 81.4)

The flow's session read the setup path at +4.3 ps, with the port delays
referred to another register than the sign-off session of one corner. The
port skew is new on this clock tree (run 20: 36.9 ps). The record fails on
the figures that the design change moves (cells, area, endpoints,
exceptions). Hold (+1.0 ps at FF), DRC, LVS, equivalence, crossings,
mutants (29 of 30 and 19 of 20) and coverage pass, and IR stays open on its
``tool:`` row.

Flat timing
-----------

=========  =============  ============  ============
Revision   func setup SS  func hold FF  func hold SS
=========  =============  ============  ============
run 20 A0  +5.5 ps        -0.9 ps       not judged
run 21 A0  -10.9 ps       +1.0 ps       +17.1 ps
run 21 B0  -61.0 ps       -4.7 ps       +11.0 ps
=========  =============  ============  ============

The lane clock pins' hold margin closed run 20's miss. The A0 setup miss is
row 3's broadcast into lane 7, the same gap on the setup side: the view's
check at a lane input carries no early derate on the lane's 228 ps of clock
tree to the input register (11.4 ps). The top's repair stages need a setup
margin at the lane clock pins as well, which means another top build.

B0 ECO of the top
-----------------

The first pass set 13 ps and 18 ps on 497 boundary clock pins, split 53
slow nets, changed 207 cells (0.68%) and routed clean. The last pass
changed 129 more (1.10% in all, against 4%) and routed clean, but left
setup short::

    before: setup -33.6 ps, hold -3.6 ps, hold endpoints over 2, pins over 95 ps 105
    after: setup -6.6 ps, hold -6.3 ps, hold endpoints over 8
    b0_func: wns SS -32.8 ps, hold FF -3.8 ps (final database, 10 ps uncertainty)

The worst path is row 0's broadcast into lane 1, the east lane, through two
hold buffers that the first pass put on the trunk that the row register
shares with the branch to lane 0. The 18 ps at the lane clock pins made the
short branch need them, and the estimate of their nets hid the cost to the
long one. Flat timing of B0 reads -61.0 ps there. Hold buffers would have
to go on the short branch alone. That was not tried in this run.

Targets (A0 part, by hand)
--------------------------

Every A0 target passes but two: the top's hold buffers (12.03%, above) and
the lane clock pins against the top's registers, worst -127.4 ps at SS and
-68.8 ps at FF at ``g_lane[0].u_lane`` against 44.5 ps. The IR sum is 1.57%
(VDD) and 2.22% (VSS), with the project's solver reading the top at 0.88%
and 1.51%. B0 hold at FF in flat timing misses by 4.7 ps on two descriptor
inputs of lane 1.

Not run or not finished
-----------------------

- The top's B0 whole run passed DRC, LVS, equivalence, the frozen items, crossings,
  mutants and coverage, and had these misses::

      fail setup/func/SS: -0.032795 ns (at least 0), g_row[0].u_row_stage/lane_wdata[15]$_DFF_P_/QN to g_lane[1].u_lane/tbl_wdata[15]; 6 of 8494 endpoints miss
      fail hold/func/FF: -0.004683 ns (at least 0), desc_data[126] to g_lane[1].u_west/lane_desc_data[14]$_DFF_P_/D; 2 of 8499 endpoints miss
      fail slew/func/SS: 4 pins over; worst clkbuf_leaf_13_register_clock_tap_south_west/A 0.1175 ns (at most 0.1)
      fail port_skew/func/SS/core_clk: 0.047861 ns (at most 0.04445); 63 of 1744 port registers over

  It ended ``SIGNOFF FAIL dfe_top-b0 (not signed off): 26 passed; failed:
  clocks; open: ir, slack, electrical, record``, the open items standing on
  their rows in ``signoff/pending`` with run 21's figures.
- ``make handoff`` has not run. The B0 sessions of flat timing ran by hand,
  as did the A0 part of ``make targets``.
- The lanes' whole runs used the bench before its two read-back checks
  (c0f61c6, b19a552). CI ran the new bench, and the top's whole run did too.
