Register port: stale requests told from the port's request, drops on a line of their own, and a setup guard
==========================================================================================================

Run 26 changes the register port's crossing again (commit 5027bcd), adds
two sweeps to the bench (ca8629e), adds a setup guard to the top's last
hold stages (fc631c3), and lays out the top again from synthesis. The
lane's RTL and flow did not change, so its stages were skipped; its whole
runs were repeated on the new bench.

RTL change
----------

Run 25's core domain kept a stale flag that took the synchronized
``reg_req`` pin while its reset was low and cleared when the pin was seen
low. What the core takes after a reset is the port's own request, and the
two differ:

- A master that is reset with the port lowers ``reg_req`` at the first
  ``reg_clk`` edge of the register reset, while the port still passes its
  request on until its reset synchronizer clears it two edges later. The
  flag missed or lost that request, and the core performed it after the
  core reset on the cleared registers. A COMMAND write then sent the
  cleared staging row to every lane.
- A read acknowledged just before a short core reset left the pin high
  through the reset. The core found the port's request still high, took it
  for a stale one, and wrote 0 into its read word before the ``reg_clk``
  side captured the word of the acknowledge that was already crossing.

The flag is now set while the synchronized reset is low by either the
synchronized pin or the synchronized port request, and clears only after
both were seen low on two cycles in a row, since the pin can fall one
synchronizer cycle before the port's request rises at the same edge. A
drop no longer writes the read word. It raises a level of its own, which
the port synchronizes beside the acknowledge. An acknowledge still crossing
wins over it and completes the access with its word, and a drop completes
the request with 0. The port takes a new request only while both
synchronized levels are low. The SDCs bound the new synchronizer's path
like the acknowledge's, and both top configurations list it as a
synchroniser crossing. The top's reg_clk chain grew from 85 to 87 flops.

The Resets sections of the interface document and the specification say
what the mended port does. The interface document adds that a request cut
by a register reset counts as still high until the port has left it, at
the third ``reg_clk`` edge after ``reg_rst_n`` falls, and that an access
already passed to the core is performed once unless a core reset drops it.

Bench
-----

Two sweeps, written from the interface document, fail on the RTL before
the change and pass on it (counted with the bench's error limit raised)::

    COMMAND table write raised at r0, cut by a register reset, core reset of 1 to 5 cycles (reg_reset)
        48 points over the six tables: row cleared in every lane at 30 before; 0 after
        (38 keep the old row, 10 take the staged row, each where the write's slot came before the reset)
    read raised at r0, core reset of 1 to 3 cycles falling 1 to 3 periods later (core_reset)
        ID read:      0 returned where the word was due at 35 of 64 before; 0 after (47 word, 17 zero)
        STAGE_2 read: 0 returned where the word was due at 32 of 64 before; 0 after (45 word, 19 zero)

The read sweep takes the reset as holding at the third core edge after
``core_rst_n`` falls, and the port as taking the request at the first
``reg_clk`` edge after it is raised. A point where the reset holds after
r2 must return the word, one where it holds before r2 must return 0 with
``reg_ack`` only after the core domain has left reset, and a point within
50 ps of r2 may return either (none fell there). The ID read cannot tell a
completed acknowledge from a read done again after the reset, and the
STAGE_2 read cannot tell a drop from a read of the cleared register, so
the two cover each other. The write sweep reads one 32-bit word of the row
in each lane, rotating, so each word is read in two lanes, and it accepts
the old row wherever the slot's write edge did not come before the reset,
so it does not hold a request that the port had passed on to being
performed once.

Wall time of the two runs grew from 1.34 to 3.37 s (reg_reset) and from
1.69 to 1.71 s (core_reset).

Lanes
-----

The lane's stages were skipped on their content. Its whole runs on the new
bench::

    SIGNOFF PASS dfe_lane: 28 passed
    SIGNOFF PASS dfe_lane-b0: 29 passed
    mutants 30 of 30, control 19 of 20 (survivor 103, as before)
    coverage 99.1% of lines, 98.65% of branches

Top function
------------

``signoff run --only lock,design,bench,mutants,coverage`` on the top passes:
all 16 bench items, mutants 30 of 30 and 19 of 20 (survivor 97, as
before), coverage 98.49% of lines and 98.10% of branches. The lines left
uncovered are the register block's answers to a request that falls while
its access is executing, as before. ``make xcheck`` and ``make formal``
pass, each failing on its planted fault as it must.

Top flow changes
----------------

Run 25's final top missed setup at SS on lane 0's descriptor inputs. A
scratch session on its final database, at the port references of its last
hold stage, read the worst path with three ``HB4xp67_ASAP7_75t_R`` hold
cells at 40 ps each at FF and 112 ps each at SS, and over 50 ps of hold
in hand at FF. The cells came from three stages, each of which read its
setup against another reference or on other wires, and the setup repair
could not speed them up, because the faster HB4 views are barred outside
hold repair. Row 0's west strip registers also sit 25 to 40 ps after the
mean clock arrival at both corners, which raises their hold need at FF.

- A setup guard now follows the last hold repair of A0 (5_15) and of B0
  (``b0_last``), in ``flow/dfe_top/hold_trim.tcl``. Each path within the
  margin at the SS reference (10 ps in A0, 5 ps in B0) has its hold cells
  swapped to ``HB4xp67_ASAP7_75t_SL``, the slowest first, and in A0 taken
  out, while every endpoint behind a cell keeps the change's cost and
  2 ps (A0) or 1 ps (B0) of hold over the boundary uncertainties at both
  corners. A swap's cost and gain are the cell's own delays scaled by the
  Liberty delays of the two views. The swap keeps the cell's area.
- On run 25's final database the guard swapped 51 cells and took none out.
  Setup at the SS reference went from -39.8 to +11.7 ps, and hold at FF
  stayed at -0.42 ps on the two endpoints that sign-off named.
- The trim's removal cost and netlist surgery moved to the same file.
- The hold stage's incremental global route stopped at GRT-0116 after
  rerouting 204 nets, twice. The router takes ``-allow_congestion`` afresh
  on every call, so a first try that gave it to ``-start_incremental``
  alone failed the same way. From the hold stage on, both ends carry it
  (``flow/dfe_top/route_overflow.tcl``), and each stage still fails on any
  violation that the detailed route leaves.

Top layout
----------

The top was built again from synthesis at 12 threads, beside the lane's
sign-off runs and CI for part of the time::

    synth:  8,575 cells of its own in the netlist              run 25: 8,556
    cts:    wns SS 11.8 ps, hold FF 2.2 ps, 1,724 hold buffers (4.93%)
    grt:    wns SS 9.1 ps, hold FF 0.8 ps, no overflow, 1,769 hold buffers (4.82%)
    route:  0 violations (21 minutes)
    5_4:    1,035 hold endpoints over before, 4,475 cells changed   run 25: 501
    5_9:    after: setup 0.1 ps, hold -19.5 ps on 3 endpoints, route from 285 to 0 violations
    5_11:   before: setup -44.4 ps on 34 endpoints; after: setup 10.8 ps, hold -19.6 ps on 16
    5_13:   port skew worst +27.1 ps at FF (lane 1's west strip)    run 25: +46.1 ps at SS
            hold buffers 4,213, trimmed 998
            after: setup 12.3 ps, hold -29.6 ps on 126 endpoints (FF reference)
            route: 0 violations
    5_15:   setup at the SS reference -47.5 ps before, 11.3 ps after setup sizing
            hold delay cells: 7 ahead of D pins; 135 endpoints left short of 4 ps
            setup guard: no endpoint within 10 ps, nothing changed
            after: setup 11.3 ps, hold -12.1 ps on 93 endpoints (FF reference,
            boundary uncertainties); route 0 violations

The hold stage (5_9) stopped at GRT-0116 after rerouting 204 nets, first
as the flow stood and then with ``-allow_congestion`` on the start of the
incremental route only. A stage's failure was missed for about an hour
before the second try. With the flag on both ends the detailed route
cleared the overflow. Stage 5_4 met twice as many hold violations after
the route as run 25's did, and the top held 3,128 hold buffers after
stage 5_5, against 2,234 in run 25. The trim took out 998 of them.

Not run
-------

The last A0 hold stage (5_15) ended with its setup met in its own view
and hold short on 93 endpoints, because the setup sizing had already
spent the room that delay cells need. Its guard found no path to change.
The final database and the GDS were still being written when this record
was, and every check on this layout was not run: sign-off's whole run, the B0 ECO and its
sign-off, flat timing, ``make targets``, the scan shift simulation and
``make handoff``. Sign-off's IR check was tried again on run 25's final
top and gave the same figures as before (VDD 4.3973%, VSS 2.7631%, at the
lanes' single nodes), so its ``tool:`` row stays open.
