Repeater sides, clock leaves by reach, and make signoff
=======================================================

Run 18 rebuilds the top from its placement repair on, with the lane
unchanged from run 16, through ``make -j3 signoff`` at commit 952d0c8. It
takes the two changes that run 17 called for and one found on the way.

Changes
-------

- The placement repair picks a repeater's side of a lane from the mean
  height of its tree's pins, and now leaves SI pins out. The stitched chain
  had added the next register's scan input to data nets, which moved the
  mean across the 35 um north band and sent repeaters of one tree to both
  sides of row 1 (run 17's flat-timing path).
- The fix stage splits slow clock leaves by reach. Registers more than
  30 um from the leaf driver move, in groups of at most 30 um along the
  leaf's longer extent, to new drivers on the same input. The bound is
  50 ps at SS, down from 55. Run 17's median split had kept a half that
  still spanned 87 um of the west strip, and one 45 um from its driver,
  and both read 60.4 ps at TT.
- The last repair routes every signal wire again. Its first pass in this
  run split 34 slow nets at points a few um apart in the south-west
  corner, and the incremental route of 1,399 nets stopped improving::

      3rd 29 ... 14th 316. 15th 313. 16th 313. ... 43rd 313.

  The stage was stopped, and the rerun routed 30,970 nets clean.
- ``make signoff`` now runs both revisions of both levels, side by side
  under ``-j``, and ``make targets`` also measures the B0 databases.

Route and repair
----------------

Global route had no overflow and read +10.2 ps at SS (run 17: +2.4 ps),
with 2,365 hold buffers. The fix stage started at +59.6 ps on the
extracted route (run 17: +28.8 ps) and split 5 leaves into 7 groups::

    clock leaf clknet_leaf_18_register_clock_tap_west_1: 11 of 20 registers moved to clock_leaf_split_2 at 14.5, 163.1 um
    clock leaf clknet_leaf_18_register_clock_tap_west_1: 7 of 20 registers moved to clock_leaf_split_3 at 18.9, 235.3 um
    clock leaf clknet_leaf_10_register_clock_tap_south_west: 9 of 21 registers moved to clock_leaf_split_4 at 37.2, 28.6 um
    clock leaf clknet_leaf_10_register_clock_tap_south_west: 9 of 21 registers moved to clock_leaf_split_5 at 121.2, 20.4 um
    balanced clock: taps 775.3 to 849.1, lane pins 546.6 to 579.9, lead 269.2 ps at SS; taps 501.0 to 522.8,
                    lane pins 355.7 to 381.1, lead 141.7 ps at FF

The clock is about 100 ps shorter than run 17's at SS, with 27 delay
buffers added against 66. The lead at FF is 26 ps short of the lane's
167.6 ps insertion, as in run 16, and port skew still passes.

Sign-off
--------

The top's whole run, inside ``make -j3 signoff``, took 48 minutes::

    OPEN  slack        28 of 30 items passed, 2293 s
            fail hold/func/FF: -0.00225 ns (at least 0), g_lane[0].u_lane/tbl_rdata[0] to g_row[0].u_row_stage/row_rdata[0]$_DFF_P_/D; 1 of 8402 endpoints miss
    OPEN  ir           0 of 2 items passed, 2450 s
    FAIL  clocks       16 of 17 items passed, 2840 s
            fail pending/*: nothing fails under the pending row dfe_top:clocks:*: remove the row
    SIGNOFF FAIL dfe_top (not signed off): 26 passed; failed: clocks; open: ir, slack, record

=============================  =====================  ==========================================
Figure                         Run 17                 Run 18
=============================  =====================  ==========================================
Setup, func SS                 -0.108 ps              +5.4 ps
Setup, func TT and FF          +137.8 and +206.5 ps   +146.2 and +210.7 ps
Hold, FF                       +3.4 ps                -2.25 ps, 1 endpoint
Hold, SS and TT                +18.3 and +13.1 ps     +19.3 and +12.0 ps
Shift setup, SS                +680.9 ps              +678.8 ps
Clock pins over 60 ps at TT    2 (worst 60.405 ps)    0 (signoff's clock_slew_ps figure 44.4)
Cell area                      4,075.6 um2            4,072.1 um2
IR, signoff's check, VDD/VSS   4.395% and 2.763%      4.397% and 2.763% (tool row)
=============================  =====================  ==========================================

Every clock item passes, so the only failure is the pending row that
no longer covers anything, which is now removed. The hold miss is on a
read-back bit of lane 0. The last repair met hold with 5 ps of margin on
placement estimates, and the full reroute that followed took it to
-2.2 ps in the flow's own final view.

The lane's two whole runs in the same command gave SIGNOFF PASS (28 and
29 checks).

Not run
-------

``make signoff`` stopped at the top's failed run, so the top's B0 ECO ran
(99 of 28,983 cells, 48 slow nets split, 179 nets routed clean), but its
timing, GDS and whole run did not, and neither did ``make own-checks``
(scan shift, four-state reset, flat timing, targets, formal). The pending
rows for the B0 revision and for flat timing still carry run 17's figures.
