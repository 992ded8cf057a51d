Register port: stale requests told from the reg_req pin, and the top laid out again
===================================================================================

Run 25 changes the register port's crossing (commit d89d704), adds four
sweeps to the bench (38506ac), and lays out the top again from synthesis
with three changes to its flow (1673af7, 66d8131). The lane's RTL and flow
did not change, so its stages were skipped and its layout is run 22's; its
whole runs were repeated on the new bench and RTL around it.

RTL change
----------

Run 21's port counted its reg_clk edges in a Gray code. The core domain
kept the count seen with the last low sample of core_rst_n as a mark, sent
it back under a level handshake, and the port acknowledged a request
raised at or before the mark itself. The mark was compared across resets
that either domain can take between its capture and the port's check:

- After a register reset the port restarted its count at 1 and copied the
  old mark, so a request at the first edge after the reset looked older
  than the mark and was acknowledged with 0 without being performed. The
  reset of the count also changed several bits at one edge.
- A second core reset shorter than a reg_clk period left the port's
  synchronized ``mark_valid`` high. The port answered the first reset's
  mark, and the core domain took that answer for the second reset's and
  performed a write raised between the two.
- The port went on with its check after the core domain had entered a
  second reset, and acknowledged the stale request inside that reset.

The core domain now synchronizes the ``reg_req`` pin by a two-flop
synchronizer of its own beside ``core_rst_n``. A stale flag takes the
synchronized pin while the synchronized reset is low and clears when the
pin is seen low. A request that reaches the core with the flag set is
acknowledged through the core's own acknowledge with a read word of 0 and
is not performed, so no acknowledge for it comes while the core domain is
in reset. The edge count, the mark and its handshake are gone. The SDCs
bound the pin's path into the new synchronizer (its input delay plus one
core period), and the crossing lists name it as a synchroniser. The port's
side shrank by about 320 cells (8,556 of the top's own cells synthesized,
against 8,878).

The Resets section of the interface document now says that a request
counts as raised when ``reg_req`` rises at the pin, also while the port is
in register reset. The old rule that a request held through a register
reset counted as raised at the second edge after it, and was then performed,
was not true of run 21's port either.

Bench
-----

Four sweeps, written from the interface document, fail on the RTL before
the change and pass on it (all counted with the bench's error limit
raised)::

    access at the first edge after a two-edge register reset, core reset inside it (reg_reset)
        STAGE_1 write: lost at 7 of 64 points before, performed at 64 of 64 after
        ID read:       lost at 7 of 64 points before, performed at 64 of 64 after
    request raised as a three-period register reset ends, core reset still low (reg_reset)
        ID read and STAGE_1 write: performed at 24 of 24 before, not performed at 24 of 24 after
    STAGE_1 write between two short core resets (core_reset)
        not cleared at 60 of 64 before, reads 0 at 64 of 64 after
    ID read over a one-cycle core reset, six-period reset after it (core_reset)
        acknowledge late inside the second reset at 9 of 40 before, 0 after

The last sweep cannot tell an acknowledge that was in the reg_clk
synchronizer when the reset took hold from a late one, so it fails only
where the acknowledge rises more than three reg_clk edges and four core
edges into the reset: 9 of the 22 late acknowledges of the old RTL. Its
first reset's low edge lies within one core cycle of the request, where
either outcome is allowed, so only an acknowledge after the second reset is
held to 0. In the double-reset write sweep every write was acknowledged
after the second reset on the new RTL, so the path where the write is
performed and then cleared is not exercised. The sweeps at 5.12, 5.39 and
5.57 ns move the mean reg_clk period that sign-off's probe reads in those
two runs to 5.065 and 5.097 ns. The other ten runs apply exactly 5.0 ns.

Wall time of the two runs grew from 0.44 to 1.23 s (reg_reset) and from
1.04 to 1.23 s (core_reset).

Lanes
-----

The lane's stages were all skipped on their content. Its whole runs, on the
new bench with the changed top RTL around the lane::

    SIGNOFF PASS dfe_lane: 28 passed
    SIGNOFF PASS dfe_lane-b0: 29 passed
    mutants 30 of 30, control 19 of 20 (survivor 103, as before)

Top flow changes
----------------

- Hold repair takes ``HB4xp67_ASAP7_75t_R``, which gives 18% more delay at
  FF than the LVT cell on the same area (``flow/dfe_top/cells.tcl``). The
  top reads the RVT library for it and bars every other RVT cell.
- The clock tree stage splits the south strip's registers at their median.
  All 318 had fallen west of the centre, and one leaf net spanned 160 um.
- The trim sizes clock drivers step by step until their loads read 90 ps.
- The trim, its hold stage and both B0 passes read the SDC with the port
  delays referred to the register that a session of one corner picks: SS
  for setup, FF for hold (``flow/dfe_top/reference.tcl``). On run 22's final
  database a two-corner session so referred read ``desc_valid[5]`` at
  -7.60 ps, as sign-off did, where the helper's two-corner choice read
  -1.10 ps.
- Where hold repair leaves a register input short and inserts nothing
  (RSZ-0064), the last hold stages put LVT delay cells straight ahead of
  its D pin (``flow/dfe_top/hold_delay.tcl``).

Top layout
----------

The top was built from synthesis at 12 threads::

    grt:   wns SS 10.1 ps, hold FF 2.0 ps, 1,861 hold buffers (5.11%)   run 21: 2,428
    route: 0 violations (12 minutes)
    5_9:   after: setup 3.5 ps, hold -23.5 ps, hold endpoints over 22
    5_11:  after: setup 10.3 ps, hold -23.6 ps, hold endpoints over 22

Hold repair inserted nothing for 21 descriptor inputs of lanes 1 and 3
(RSZ-0064), whose paths kept over 180 ps of setup. Their registers sit on
the row 0 and row 1 west taps, whose clocks arrive about 100 ps after the
port reference at SS. A scratch session showed that with the RVT cell barred
the resizer did insert LVT cells at the same port nets.

The trim took out 472 of 3,265 hold buffers. Read at the FF session's port
reference, it ended at hold -42.0 ps on 63 endpoints. Its hold stage added
delay cells ahead of the short D pins. The first try charged each cell
55 ps at SS, and its routed wires read 82 to 115 ps a cell; its final view
missed setup by 60.7 ps on ``desc_data[137]`` through three of them. With
120 ps a cell::

    before: setup -26.4 ps, hold -40.2 ps, hold endpoints over 57
    setup at the SS reference: -38.5 ps
    after setup sizing: 11.4 ps
    hold delay cells: 42 ahead of D pins, 77 endpoints short of 4 ps, 35 left as they are
    hold delay cells: 13 ahead of D pins, 47 endpoints short of 4 ps, 34 left as they are
    after: setup 11.4 ps, hold -5.4 ps, hold endpoints over 19
    6_final func: wns SS -50.6 ps, tns SS -1451.2 ps, hold SS 16.6 ps, hold FF 4.3 ps

Sign-off's slack, clocks and electrical checks on the final database::

    fail setup/func/SS: -0.04113 ns, desc_data[20] to g_lane[0].u_west/lane_desc_data[20]$_DFF_P_/D; 42 of 8423 endpoints miss
    fail hold/func/FF: -0.000422 ns, desc_data[70] to g_lane[0].u_west/lane_desc_data[70]$_DFF_P_/D; 2 of 8407 endpoints miss
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed (port skew 42.3 ps at SS against 44.45 ps)

The worst setup path runs through three RVT hold cells of 113 to 119 ps at
SS each, one from the stages up to global routing, one from or before the
hold stage, one from the last hold stage. The RVT cell's delay at SS, with
the slow edges of these port paths, is about three times its delay at FF,
and the stages' setup margins did not cover it. The next run keeps the
fix stages' hold repair from spending setup at the SS reference (the hold
cells charged at their SS delay, or the RVT cell barred on port inputs).

Targets of the A0 part, by ``scripts/targets.py`` on the final database::

    PASS  hold buffers dfe_top     at most 10% of cell area    7.67% (3171 cells, 323.6 um2)
    PASS  lane clock pins SS       within 44.5 ps              8 lanes, worst -18.9 ps at g_lane[6].u_lane
    PASS  lane clock pins FF       within 44.5 ps              8 lanes, worst +17.3 ps at g_lane[0].u_lane
    PASS  SLVT share engine        at most 32% of cells        18.1% (16408 of 90727, 8 lanes)

Against run 22: hold buffers 10.49%, lane clock pins -130.3 ps at SS and
-70.9 ps at FF. The IR line could not be measured, since the solver's run
(``scripts/lane_feed_ir.py``) was not repeated on the new top.

Not run
-------

The top's whole A0 run, its B0 ECO and B0 sign-off, flat timing, the rest
of ``make targets``, the scan shift simulation and ``make handoff`` were not
run on run 25's layout. The B0 ECO was started on it and had not finished.
