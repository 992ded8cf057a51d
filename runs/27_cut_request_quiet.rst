Register port: the stale flag after a cut request, and hold repair that reads port setup as sign-off does
=========================================================================================================

Run 27 mends the register block's stale flag once more (commit 8203df0),
adds a sweep to the bench (88ed2e6), makes the top's late hold repair read
port setup as sign-off's SS session does (3ddb8d3), and lays out both
levels again from synthesis on a machine whose build folders were empty.

RTL change
----------

Run 26's flag cleared only once the synchronized ``reg_req`` pin and the
port's synchronized request had both been seen low on two cycles in a
row. A register reset that cuts a request makes the master lower the pin
at once, while the port holds the cut request until the third ``reg_clk``
edge after ``reg_rst_n`` falls (r4). A master that raises its next request
just after r4 keeps the pin high from the edge at which the port's request
falls, so the two were never low together. The flag stayed set from a short
core reset that had ended while the port held the cut request, and the new
access was acknowledged without being performed: a read of ID returned 0,
and a write of STAGE_1 left it at 0.

The pin's low run now has a flag of its own (``pin_quiet``). It is cleared
while the synchronized core reset is low and the pin is high, and set once
the pin has been seen low on two cycles in a row. The stale flag clears as
soon as the port's request is seen low after that. A request held high
through both resets keeps ``pin_quiet`` clear and is still dropped. Two
cycles cover the pin falling up to two synchronizer cycles before the
port's request for it is seen high, since the request's crossing is bounded
to one core period. The specification's Resets section says so; the
interface document already stated the required behaviour.

Bench
-----

A sweep written from the interface document (``reg_reset``) raises a read
of ID or a write of STAGE_1 at r0, lets the port take it at r1, cuts it by
a register reset over r2 and r3 alone with the pin lowered as the reset
falls, holds ``core_rst_n`` low for 1 to 3 core cycles rising between five
core cycles before r2 and two before r4, and raises a new access of the same
kind 1 ps after r4 (and at eight points 0.1 to 1.75 ns after it), with
``reg_clk`` from 4.5 to 6.0 ns. Counted with the bench's error limit raised::

    STAGE_1 write: acknowledged without being performed at 29 of 32 before; performed at 32 of 32 after
    ID read:       acknowledged without being performed at 28 of 32 before; performed at 32 of 32 after

All 12 bench runs pass. The bench has no lane count of its own, so the six
lane case of the failing report was not run. The sweep uses one seed, so
one phase of ``reg_clk`` against ``core_clk``, and fixed points for the fall
and rise of ``reg_rst_n``. Its points late after r4 pass on the old RTL too,
the cut request is always of the new access's kind, and only STAGE_1 is
read back after a write. ``make xcheck`` and ``make formal`` pass, each
failing on its planted fault.

Top flow change
---------------

The hold view refers every port delay to the register that a session of FF
alone picks, since the timer keeps one reference a port, and so reads port
setup at SS against that register's clock. Run 26's trim ended at +12.3 ps
in that view and its next stage read -47.5 ps in the SS session's, and run
25's last stage estimated +11.4 ps where its final view read -50.6 ps. Hold
repair spent setup that sign-off does not give, and run 26's last stage had
none left for its delay cells. ``matched_hold_sdc`` in
``flow/dfe_top/reference.tcl`` now moves the hold view's max port delays of
each clock and direction by what the two views read apart on one sample
port, and stops unless the samples then read the SS session's slack. The
trim (5_13), the last A0 hold stage (5_15) and both B0 passes use it, and
their hold repair keeps the setup sizing's own margin (10 ps in A0, 5 ps in
B0) in place of the 17 and 12 ps that held room for the difference.

On this run's routed top (5_2 with 5_3's wires) the hold view read the core
clock's input ports 15.7 ps better and its outputs 15.7 ps worse than the
SS session. The matched view read -9.5 ps, as the SS session did. An SDC
without port delays stops the procedure.

Lane
----

The machine's build folders were empty, so both lane revisions were built
again from synthesis at 4 threads, with the same figures as run 06: setup
+53.7 ps at SS, hold +2.8 ps at FF, SRAM clock lead 71.7 ps at FF, 222
hold buffers (1.68%). B0 ends at hold +5.0 ps at FF with 459 hold buffers
(4.08%). Both whole sign-off runs pass on the new bench::

    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS dfe_lane-b0: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

Mutants 30 of 30 and 19 of 20 (survivor 103), coverage 99.1% of lines and
98.65% of branches, IR 0.695% and 0.705%. The lane's scan shift
simulation passes on all 8 chains.

Top layout
----------

The top was built from synthesis at 12 threads, beside the lane's runs and
CI for part of the time::

    synth:  8,590 cells of its own                              run 26: 8,575
    place:  wns 24.6 ps, hold 22.3 ps on ideal clocks, 21,560 cells, SLVT 23.7%
    cts:    wns SS 4.9 ps, hold FF 2.0 ps, 1,699 hold buffers (4.84%)
    grt:    wns SS -11.9 ps (TNS -136.6 ps), hold FF -18.1 ps, no overflow,
            2,174 hold buffers (5.91%), 78 pins over 150 ps, most on new hold
            buffers (hold16551/Y at 175.1 ps)                  run 26: +9.1 ps, +0.8 ps
    route:  0 violations (27 minutes)
    5_4:    998 hold endpoints over before, 3,408 cells changed, 0 violations   run 26: 1,035
    5_5:    before: setup -47.1 ps on 19 endpoints, hold endpoints over 591; 2,551 cells changed, 0 violations
    5_7:    after: setup 9.6 ps, hold endpoints over 67; 1,112 cells changed, 0 violations
    5_9:    before: setup -8.8 ps, hold -12.0 ps on 81; after: setup 0.4 ps, hold -13.3 ps on 32;
            93 cells changed, 185 nets routed again: 153 violations, 153 after both retries

The global route's repair met 562 slew violations and 598 hold endpoints
and ended short on both, where run 26's had ended met. The fix stages
took it back to +9.6 ps of setup at 5_7. The grt stage was let run on,
because those stages repair on extracted wires, and it is the first thing
to look at in the next layout.

All 153 violations of 5_9 are metal spacing on M1 and M2 between clock
wires and the rails, at the tap buffers of the west and east strips and
the south strip's gated clocks. The stage's retries take out only signal
nets, so they could not clear them, and the stage was stopped in its
second retry. ``flow/dfe_top/clock_reroute.tcl`` (2be4ea0) now routes the
named clock nets again after the retries, and 5_9 was started again on
5_7's database. A first attempt put that change into ``eco_reroute.tcl``,
which the fix stages 5_4 to 5_7 also read, so it started 5_4 again. It was
stopped within a minute, before it wrote anything, and the change was moved
to a file of its own. That attempt overwrote 5_4's log and removed its
stamp. The stamp was written again with the digest of the inputs that had
built 5_4's database, which matched the stamps of 5_3, 5_5 and 5_7 when
computed the same way, and the log was rebuilt from the lines that make
had printed.

Not run
-------

The rerun of 5_9 ran the same repair as the stopped run (93 cells, 185
nets). Its first detailed route ended at 153 violations again, and it was
in its first retry, ahead of the new clock step, when this record was
last written.
Nothing after 5_9 has run on this layout: 5_11, the trim and the last hold
stage that use the matched hold view, the final database, sign-off's whole
run on the top, the B0 ECO of the top and its sign-off, flat timing,
``make targets``, the top's scan shift simulation and ``make handoff``. The
last layout that sign-off measured is still run 25's.

Also run: CI on a clean clone at 88ed2e6 with an empty HOME and 3 threads
passed in 29 minutes (top bench 16 of 16, mutants 30 of 30 and 19 of 20
with survivor 97, coverage 98.51% of lines and 98.12% of branches), and the
lock check passes on all four configurations with the changed open items.
