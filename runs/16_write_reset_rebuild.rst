Write cut by a core reset, and the repair stage's route
======================================================

The machine was replaced again, so run 16 rebuilds both levels from an
empty build folder. The top is built on a changed table command, because a
core reset at one position against a table write damaged another row.

RTL change
----------

A sweep of core reset positions against table writes showed the fault that
run 15's notes left open. The bench's new ``write_reset`` run sweeps the
reset over 21 positions, one core cycle apart, from before the command's
request rises to five cycles after the write's slot, for writes to the EVI,
segment, group/DF and alias tables. It reads the written row and the row
last read back in three lanes. On the RTL before the change it failed at
one position for each of the three E4 tables, in every lane checked::

    BENCH FAIL: segment write to row 42 cut by core reset at position 11, lane 0: table 2 row 20 word 0 reads 00000000, expected 0c9be1b7
    BENCH FAIL: group/DF write to row 511 cut by core reset at position 11, lane 0: table 3 row 408 word 0 reads 00000000, expected f7fffdd6
    BENCH FAIL: alias write to row 151 cut by core reset at position 11, lane 0: table 5 row 255 word 0 reads 00000000, expected 7b067018

At that position the root's slot, command and staging registers were
cleared while the lanes, three reset registers behind, still committed the
E4 write from the bus, which by then carried the last read's row and zero
data. The root now copies the write's table, row and data when the write
starts and clears its slot with the registered lane reset, one cycle after
the rest of the core domain. With the change the run passes::

    segment: reset at -2 to 18, slot at 13: write performed at 8, not performed at 13, damaged at 0

The same change registers the write window, which had been an OR of five
slot bits in front of the bus select, because run 15's three setup misses
started at ``u_table_command/slot[2]``.

On the new RTL the top's function check (``--only
lock,design,bench,mutants,coverage``) passes: 30 of 30 mutants and 19 of 20
in control logic, 98.3% of lines and 98.1% of branches. The four-state reset
check passes.

Lane
----

The lane's RTL did not change. It came out as in runs 06, 11 and 15, and
its whole run passes, as does its B0 ECO::

    func: wns SS 53.7 ps, hold FF 2.8 ps, 222 hold buffers, 1.68% of 964.7 um2
    SIGNOFF PASS dfe_lane: 28 passed
    SIGNOFF PASS dfe_lane-b0: 29 passed

The lane's whole run was repeated after the bench gained its run, with the
same result.

Top to the repair stage
-----------------------

The top synthesized to 8,537 cells of its own (run 15: 7,943) and placed
21,374 cells. Global route had no overflow, and the first detailed route
ended with 0 violations in 22 minutes::

    3_place: wns 27.9 ps, SLVT 23.4%
    4_cts:   wns SS 6.6 ps, hold FF 2.0 ps, 1906 hold buffers (5.41%)
    5_1_grt: wns SS 7.8 ps, hold FF -0.5 ps, 2187 hold buffers (5.90%)
    5_4_fix: slow clock wires split: 20, 72 delay buffers added,
             lead 273.5 ps at SS and 142.5 ps at FF (lane insertion 255.0 and 167.6)

The fix stage's balance left the lanes' lead 25 ps short of their
insertion at FF (run 15: 173.2 ps, 5.6 ps over it).

Repair stage route
------------------

The repair stage added, resized or moved 2,209 cells and rerouted the 4,341
nets on them. Its detailed route did not converge. The first try stopped in
the third iteration on a pin without an access point, at a descriptor
register that the stage had not touched::

    [ERROR DRT-1231] Pin g_lane\[7\].u_west/lane_desc_data\[10\]$_DFF_P_/D does not have access point

That register's D net comes from a hold buffer about 10 um away, added by an
earlier stage, and a pin access run on the stage's placement gives the pin
one access point. The route now runs again after DRT-1231 with the wires of
that cell's nets taken out. The second try ran all 64 iterations and ended
at 408 violations (148 shorts, 127 spacing, 71 cut spacing, 56 end-of-line
keep-out), mostly on M2 and M3 in the west and south strips, where the
stage's new buffers sit between wires of nets that it did not touch.

Above 2,000 nets, the stage now takes out every signal wire and routes the
whole design again from the global route, as the first detailed route did.
Clock wires stay.
With every signal wire taken out, the repair stage routed 30,587 nets from
the global route to 0 violations in 25 minutes (4,419 and 445 violations
after the first two iterations of the first detailed route, 5,178 and 495
here)::

    5_5_repair: before: setup -41.6 ps, setup endpoints over 16, hold endpoints over 307
                nets over 90 ps: 1212, cells added, resized or moved: 2209
                nets rerouted: 30587, Routing violations: 0

The new wires differ from the extracted ones that the stage repaired on.
The last repair stage found setup at -108.7 ps and pins over 150 ps (the
worst 245.6 ps at ``wire7926/A``)::

    5_7: before: setup -108.7 ps, setup endpoints over 27, hold endpoints over 4
         port skew core_clk SS: worst +53.4 ps, 3 over 44.45 ps; +45.1 ps, 2 over, after 3 leaf drivers upsized
         nets over 100 ps: 379
         after: setup 3.7 ps, setup endpoints over 0, hold endpoints over 0
         cells added, resized or moved: 787, nets rerouted: 1227, Routing violations: 0

Final database
--------------

The final stage's extracted timing::

    func: wns SS -49.4 ps, tns SS -66.1 ps, hold SS 17.0 ps, hold FF 1.7 ps
    func: hold buffers 3573, 349.6 um2, 8.47% of 4127.6 um2 of cells

The worst path runs from ``u_reg_block/credit_init[38]`` in the south strip
to ``g_row[3].u_row_stage/credit_init[2]``, about 450 um, through 25 wire
buffers. Its launch clock arrives at 979 ps at SS, late because the leaf
``clkbuf_leaf_10_register_clock_tap_south_west`` drives 21 registers over a
long wire: the leaf's driver switches in 46.8 ps and its registers' clock
pins see 70.2 ps. The stage's view had read +3.7 ps on estimates for the
nets it changed.

A TT session on the final database (read off by a scratch script, not part
of the flow) found eight register clock pins over the sign-off's 60 ps at
TT, the worst 62.3 ps at ``u_reg_block/credit_init[31]`` on that leaf. The
flow splits slow clock wires only at the tree's own buffers, at 95 ps at SS,
and so it does not hold register clock pins to the TT figure.

Flat timing (``make flat-timing``, both netlists with each lane copy's
SPEF) reads func setup -49.4 ps at SS on the same path, TNS -1,352.5 ps,
and hold -6.6 ps at FF in both modes. It adds the lanes' inner wires on
their input paths: ``g_lane[3].u_lane/e1_tbl_wdata[10]`` reads -33.2 ps
there and -11.9 ps in the top's view. The scan shift simulation passes on
all 68 chains of the top and 8 of the lane, and fails on the broken chain
as it must.

Whole sign-off run
------------------

``signoff run signoff/dfe_top.toml -j 12`` took about 45 minutes and gave
SIGNOFF OPEN with 26 checks passed, DRC, LVS, electrical and the
port-register skew among them. Hold is met in both modes at every corner
(+1.7 ps at FF). What stayed open::

    fail setup/func/SS: -0.049445 ns (at least 0), u_reg_block/credit_init[38]$_SDFFE_PN0P_/QN to g_row[3].u_row_stage/credit_init[2]$_DFF_P_/D; 9 of 8417 endpoints miss, by 0.09754 ns in all
    fail slew/func/TT: 81.829 ps (at most 60), u_reg_block/access_data[14]$_DFF_P_/CLK; 12 of 3193 pins over
    fail drop/VDD: 4.395 % (at most 2)   (the tool: row)
    fail drop/VSS: 2.7626 % (at most 2)

``make targets`` passes every target but one: the top's hold buffers, by
the cells that ``repair_timing -hold`` names ``holdN``, come to 10.33% of
its cell area (4,347 cells, 426.4 um2), over the 10% that B0 may reach. The
flow's own report counts 3,573 of them (8.47%). The IR sum is 1.58% on VDD
and 2.20% on VSS with the project's solver for the top's share.

==========================  ================  ================
Figure (whole run)          Run 15            Run 16
==========================  ================  ================
Checks passed               25                26
Setup, func SS              -7.6 ps           -49.4 ps
Endpoints missing setup     3                 9
Hold, FF                    met               +1.7 ps
Clock pins over 60 ps, TT   1 (60.011 ps)     12 (81.8 ps)
Cell area                   3,955.2 um2       4,127.6 um2
==========================  ================  ================

Trial of a leaf split
---------------------

A scratch script (not part of the flow) tried a second repair pass on the
final database. Each leaf clock net with a pin over 62 ps at SS had its far
registers moved to a copy of its driver, and setup and hold were repaired
again. The pass changed 27 cells and routed 56 nets clean. The extracted
setup came to -43.2 ps on ``credit_init[37]`` to row 3, so the split does
not close that path. The credit path needs a change of its own. It is a
configuration register read only when the counters load, well after its
write, which could carry a two-cycle multicycle path once a formal proof of
that spacing stands beside it.

B0 ECO of the top
-----------------

``make dfe_top-b0-eco`` on run 16's final database, with the lanes' B0
views::

    before: hold endpoints over 4, slew pins over 44
    nets over the transition limit: 41
    disturbed 62 of 29520 top cells without taps, 0.21% (at most 4%)
    nets rerouted: 110, Routing violations: 0

On run 12's database the same script had come to 4.18% and stopped. The
last repair stage now repairs nets over 100 ps to 90 ps in A0, which leaves
the ECO little to do. The whole run on ``signoff/dfe_top-b0.toml`` gave
SIGNOFF FAIL with 26 checks passed, hold met at +3.0 ps with the B0 10 ps
uncertainty::

    fail slew/func/SS: 10 pins over; worst wire18022/A 0.1279 ns (at most 0.1), wire18880/A 0.1158 ns (at most 0.1)
    fail setup/func/SS: -0.049578 ns (at least 0), u_reg_block/credit_init[38]$_SDFFE_PN0P_/QN to g_row[3].u_row_stage/credit_init[2]$_DFF_P_/D; 10 of 8417 endpoints miss
    fail slew/func/TT: 81.83 ps (at most 60), u_reg_block/access_data[14]$_DFF_P_/CLK; 12 of 3193 pins over

The setup and clock-pin misses are A0's. The ten transition misses are on
nets that the ECO timed on placement estimates. The electrical item has a
pending row of its own for the B0 variant.

Not run
-------

* A lane-alone bench for the lane's mutant 103.
