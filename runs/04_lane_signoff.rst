Lane signoff: first whole runs
==============================

We ran the whole signoff on the routed lane six times, each in 7 to 16
minutes on 4 cores. Timing, routing and DRC passed from the first run on. The
testbench and the configuration changed between the runs, and the last runs
were the first with a bench that builds.

LVS: n-wells without a tap
--------------------------

The first run failed LVS and found no recorded figures::

    FAIL  lvs          6 of 7 items passed, 96 s
            fail wells: 294 n-wells reach no tap (fill every row): 99.954,71.55 um, 48.438,71.55 um, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dfe_lane: run once with --record, and commit it

The places named lie in the channels of the macro band. The pin-access
blockages, 2 um wide along each macro's pin edge, were still in the database
when the rows were filled, and the filler placement leaves blocked sites
empty. That left 1,914 gaps of about 1.9 um in the band's rows, and each gap
cut the n-well of the cells between two blockages off from the row's
endcaps, which are its only taps in a narrow channel.

The route stage now removes the blockages, which serve placement alone,
before it fills the rows. The next route came out with the same timing and
wire length, and the second run wrote the first figures with ``--record``.

================================  ===============  ===============
Figure                            First run        Second run
================================  ===============  ===============
Empty row gaps after fill         1,914            0
N-wells without a tap             294              0
LVS                               6 of 7 items     7 of 7 items
================================  ===============  ===============

Power and IR drop
-----------------

In the fourth run the bench, coverage, mutants and gate simulation passed,
and power and IR could not start::

    ERROR power        0 of 1 items passed, 40 s
            error run: power.workload is plusargs, or one of the bench's runs: ..., test=workload,seed=11
    SIGNOFF FAIL dfe_lane (not signed off): 25 passed; failed: power, ir, record; ...

The configuration named the workload ``test=workload``, and the bench's run
is ``test=workload,seed=11``. Once the configuration named the run, the fifth
run measured both::

    FAIL  ir           0 of 3 items passed, 647 s
            fail drop/VDD: 1.4817 % (at most 1), 10.4 mV at u_segment/u_ram (31.595, 25.632)
            fail drop/VSS: 1.4736 % (at most 1), 10.3 mV at u_segment/u_ram (31.595, 25.248)
    figures: ... power_mw=57.652 ...

The drop map is flat over the macro band (under 4 mV) and peaks at the two
small macros in the logic band: 10.4 mV at the segment macro and 6.9 mV at
the ESI macro. Each draws 0.6 mW through its M4 supply bars, and the segment
macro meets VDD through 16 via arrays from two M5 straps. The grid is frozen
for B0, so the lane must meet its 1.0% share at A0, and the grid over those
two macros is the next work. The drop stands in the pending list with its
figure. The new figures (bench throughput, power) were recorded with
``--record`` on their own checks.

The sixth run ended open on the drop alone::

    OPEN  ir           0 of 2 items passed, 652 s
    SIGNOFF OPEN dfe_lane (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Results
-------

============================  ==================================
Figure                        Value
============================  ==================================
Setup slack, SS, TT, FF       56.3, 235.7 and 263.1 ps
Hold slack, SS, TT, FF        9.8, 6.9 and 2.8 ps
Setup slack in shift, SS      9,138 ps
Clock latency (SS)            261 ps
Clock skew, port skew         36.2 ps, 18.1 ps
Clock slew                    39.0 ps
Router violations, DRC        0, 0 (7,293 stock markers)
Cells, cell area              7,521, 965.5 um2
Utilization                   53.5%
Wire length                   97,538 um
Lookups in the workload       8.9989 per ns
Power (TT, workload)          57.7 mW
IR drop, VDD and VSS          1.48% and 1.47% (limit 1.0%)
============================  ==================================

Hold at FF is the same in both modes, since the flow repairs the scan paths
with the functional clock. The figures for paths at the SRAMs and the SRAM
power are estimates, because the fakeram views are typical only.

Unchecked
---------

- DRC ran on 36 of the die's 180 windows, and the fakeram macros are black
  boxes with their LEF pins only.
- The scan shift simulation through the chains was not run.
