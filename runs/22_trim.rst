Trim of the routed top: port skew, hold buffers and the lane-input margin
==========================================================================

Run 22 starts from run 21's routed top (``5_11_last_eco``) and adds three
stages after it: an extraction of its wires (``5_12_extract``), a trim
(``5_13_trim``, ``flow/dfe_top/trim.tcl``) and a hold repair on the trim's
own routed wires (``5_14_extract``, ``5_15_trim_hold``). The lane and the
stages up to ``5_11`` did not change and were not run again. The B0 ECO
was then taken on the new A0 database. The lanes' whole runs were repeated
on the current bench, and ``make handoff`` ran for the first time.

Causes
------

Run 21's top failed sign-off on port skew, 48.8 ps at SS against 44.45 ps,
with row 1's west strip early. Our own session read the same registers at
-41.3 ps against the mean. Every early register hangs on leaves of one
tap (``west_1``) that the routed wires made faster than the rest::

    port skew before SS: worst -41.3 ps at g_lane[3].u_west/lane_desc_data[40]$_DFF_P_/CLK
    port skew before FF: worst +24.5 ps at g_lane[5].u_west/lane_desc_data[14]$_DFF_P_/CLK

Hold buffers took 12.03% of the top's cell area (5,230 cells, 510.9 um2)
against the 10% limit. They were sized in the tree and repair stages on
earlier wires and clocks, and the routed design kept 20 to 40 ps of hold
slack at FF on most of their endpoints.

Flat timing missed setup by 10.9 ps into lane 7 because the lane's view
has no early derate on the lane's own clock tree (11.4 ps at SS on its
228 ps).

Trim
----

- Clock leaves whose port registers sit more than 25 ps early get a
  BUFx12 delay buffer ahead of them, and leaves more than 28 ps late are
  sized up, in two rounds. This added 25 delay buffers below ``west_1`` and
  sized up 7 leaves. The session then read the worst register at +30.7 ps
  at SS and +19.6 ps at FF.
- A hold buffer is taken out where every endpoint that it reaches keeps
  the removal's cost, plus 2 ps, at SS and FF against the B0 hold
  uncertainties (10 ps, 13 ps at the boundaries, 18 ps at the lane clock
  pins). The cost covers the buffer and both its wires. A buffer stays where
  the joined wire would be longer than 15 um, or 60 um behind a port or an
  x4 driver. 919 of 5,230 came out::

      hold buffers: 5230, trimmed 919, kept for their endpoints' budget 2781, for fanout 7, for the joined wire's length 1523

- Two clock drivers with a load over 95 ps at SS (the clock leaf input of
  run 21's B0 miss among them) were sized up. Data nets were repaired to
  95 ps, which added 116 buffers.
- The lane clock pins carry 39 ps of setup uncertainty instead of 27 ps.
  Gates were sized with a 10 ps margin, and hold was repaired as in the
  last ECO::

      after: setup 11.2 ps, setup endpoints over 0, hold 2.0 ps, hold endpoints over 0
      cells added, resized or moved: 232, removed: 919

The first two tries of the trim were routed, or stopped, and changed the
rule:

- The first try charged each removal the buffer's own delay and kept no
  wire length. Its routed database read hold 5.3 ps short at FF. It also
  left 99 wires over 150 ps at SS, where a delay cell or a lane output now
  drove the long wire to an east-strip register alone.
- The second try kept every buffer whose joined wire was over 15 um. It
  would have taken out only 755.

The routed trim then read hold 8.1 ps short at FF on five paths into
registers below the delayed leaves, which the trim's own session, on
estimated clock wires, had read met. ``5_15_trim_hold`` repairs hold on the
extracted wires::

    before: setup 8.0 ps, setup endpoints over 0, hold -8.1 ps, hold endpoints over 11
    after: setup 8.0 ps, setup endpoints over 0, hold 3.6 ps, hold endpoints over 0
    cells added, resized or moved: 133

Every route of the run ended with 0 violations.

Results
-------

The final database reads, in the flow's view of three corners::

    func:  wns SS -0.8 ps, hold SS 9.6 ps, wns FF 196.0 ps, hold FF 4.5 ps
    shift: wns SS 664.1 ps, hold SS 9.6 ps, hold FF 4.5 ps

========================================  ===============  ===============
Item                                      run 21           run 22
========================================  ===============  ===============
Port skew at SS, sign-off                 48.8 ps, fail    30.0 ps, pass
Setup at SS, sign-off                     -1.1 ps          -7.6 ps
Hold at FF, sign-off                      +1.0 ps          +4.5 ps
Flat setup at SS, paths into lanes        -10.9 ps         +10.6 ps
Flat setup at SS, all paths               -10.9 ps         -7.6 ps
Flat hold at FF and SS                    +1.0, +17.1 ps   +2.8, +9.6 ps
Hold buffers, share of top cell area      12.03%           10.49%
Hold buffer cells                         5,230            4,517
Top cell area                             4,247.8 um2      4,195.7 um2
========================================  ===============  ===============

The whole A0 run ends ``SIGNOFF FAIL dfe_top (not signed off): 26 passed;
failed: clocks; open: ir, slack, record``. Clocks failed only on its
``signoff/pending`` row, which nothing under it failed any more, and the
row is gone. The remaining setup miss is one port path::

    fail setup/func/SS: -0.007598 ns (at least 0), desc_valid[5] to g_lane[5].u_west/u_counter/count[4]$_SDFF_PN0_/D; 1 of 8494 endpoints miss

The path runs through two hold buffers of the credit counter. The flow's
sessions of three corners refer the port delays to
``g_lane[3].u_east/res_data[68]``, and sign-off's session at SS to
``g_lane[2].u_east/res_data[43]``, which reads the same path 6.8 ps worse.
Flat timing reads it the same as sign-off. The record check fails on the
figures that the register port change, the timed ``scan_en`` and the trim
move. IR stays open on its ``tool:`` row. DRC (0), LVS, equivalence,
crossings, mutants (30 of 30 and 19 of 20), coverage (98.6% of lines and
98.2% of branches) and electrical pass.

The A0 part of ``make targets`` (run by hand) passes every target but two::

    FAIL  hold buffers dfe_top     at most 10% of cell area                       10.49% (4517 cells, 440.2 um2)
    FAIL  lane clock pins SS       lane registers within 44.5 ps of the top's     8 lanes, worst -130.3 ps at g_lane[0].u_lane
    FAIL  lane clock pins FF       lane registers within 44.5 ps of the top's     8 lanes, worst -70.9 ps at g_lane[0].u_lane

The B0 part reads the top's hold buffers at 10.76% (4,652 cells) and the
lane clock pins at -130.1 ps and -70.8 ps, and passes the rest.
``make targets`` first stopped at the A0 part's failure before the B0
part, which was then run by hand. The target now measures both revisions
and fails at the end.

The trim kept 2,781 hold buffers for their endpoints' budget. They hold
the descriptor inputs and the lanes' result outputs, whose hold checks carry
5% of derate on about 600 ps of clock latency at FF on each side, with no
common clock path between the port reference, the lane trunk and the
register trunk. A clock tree in which the lane trunk and the register trunk
share their buffers as far as the rows would take that derate out of the
check. That is a rebuild from the clock tree stage and was not tried. The
lane clock pins were not changed in this run. Lane 0's pin sits about 80 ps
ahead of the other lanes' at SS. Moving the lanes later at SS moves them
later at FF as well, where their inputs' hold has no margin to give.

B0 ECO
------

Both passes change 200 of the top's 30,015 cells (0.67%, against 4%) and
route clean. The first pass found 3 hold endpoints short, against 336 cells
and two hold buffers on a shared trunk in run 21::

    before: hold endpoints over 3, slew pins over 21
    disturbed 150 of 30015 top cells without taps, 0.50% (at most 4%)
    before: setup -17.8 ps, hold 2.6 ps, hold endpoints over 0, pins over 95 ps 40
    after: setup 8.0 ps, hold -0.4 ps, hold endpoints over 1
    b0_func: wns SS 7.7 ps, hold SS 4.6 ps, wns FF 195.6 ps, hold FF 2.8 ps (10 ps uncertainty)

The passes now keep the lane-pin setup margin, the hold repair keeps 5 ps
of setup, and the last pass sizes gates for setup before hold.

The whole B0 run ended ``SIGNOFF FAIL dfe_top-b0 (not signed off): 27
passed; failed: slack; open: ir, electrical, record``. Slack failed only on
run 21's ``signoff/pending`` row, which no miss matched. With the row
removed, ``signoff run --only slack`` passed::

    figures: period_ns=0.889 setup_slack_ns=0.000596 hold_slack_ns=0.003041

Port skew reads 30.1 ps at SS. One pin stays over the 100 ps limit, the
clock leaf input that run 21 read at 117.5 ps, on the frozen tree::

    fail slew/func/SS: 1 pins over; worst clkbuf_leaf_13_register_clock_tap_south_west/A 0.1127 ns (at most 0.1)

The trim's resize of its driver by one step was not enough. A split of
that net, or a larger driver, belongs in the A0 trim.

Flat timing (``make flat-timing``, all eight sessions) gives the same
figures as the sessions by hand:

=========  =============  ============  ============
Revision   func setup SS  func hold FF  func hold SS
=========  =============  ============  ============
run 21 A0  -10.9 ps       +1.0 ps       +17.1 ps
run 21 B0  -61.0 ps       -4.7 ps       +11.0 ps
run 22 A0  -7.6 ps        +2.8 ps       +9.6 ps
run 22 B0  -2.2 ps        +0.1 ps       +4.6 ps
=========  =============  ============  ============

The A0 miss is the whole run's port path. The B0 miss is row 0's broadcast
``lane_wdata[23]`` into lane 1, through a hold buffer at the row register
that the short branch to lane 0 needs.

Lanes and hand-off
------------------

The lanes' whole runs on the current bench (with the read-back tests of
c0f61c6 and b19a552) end ``SIGNOFF PASS dfe_lane: 28 passed`` and
``SIGNOFF PASS dfe_lane-b0: 29 passed``, with lane mutants 30 of 30 and
19 of 20.

``make handoff`` ran for the first time, on run 21's routed databases,
and again on run 22's once both revisions were built. Each time it
wrote the top's Liberty models (about 30 s a corner), the pin order of
every level, and the fault case, on which the pin order fails as it must::

    dfe_lane pins by edge: north 0, south 0, east 97, west 310
    dfe_top pins by edge: north 0, south 224, east 784, west 912
    PIN ORDER FAIL: desc_data[5] has no shape

Each time both revisions gave the same pin order. The lane and top
folders under ``build/handoff`` hold the GDS, LEF, Liberty for SS, TT and
FF, netlist, SPEF, both modes' SDC and the pin order.

Not run or not finished
-----------------------

- ``make signoff`` from an empty build was not run. The lane and the top's
  stages up to ``5_11`` are run 21's, and the new stages were run by
  ``make dfe_top-gds``. Each level's whole run, ``make flat-timing``,
  ``make targets`` and ``make handoff`` were called by hand.
- ``make targets`` with the change that measures both revisions before it
  fails ran at the end of the run. It gave the figures above for both
  revisions, passed its two fault cases, and ended ``TARGETS FAIL in
  revisions: A0 B0``.
- The record of neither top revision was written again, since neither
  whole run passes slack as it stands.
- The clock tree was not rebuilt, so the lane clock pins and most of the
  hold buffers stay as they were.
