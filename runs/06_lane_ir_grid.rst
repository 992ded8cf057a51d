Lane grid over the logic-band macros
====================================

The lane's sixth whole run was open on static IR drop alone, 1.48% on VDD
and 1.47% on VSS against the lane's 1.0% share, with both peaks at the two
64-word macros in the logic band::

    fail drop/VDD: 1.4817 % (at most 1), 10.4 mV at u_segment/u_ram (31.595, 25.632)
    fail drop/VSS: 1.4736 % (at most 1), 10.3 mV at u_segment/u_ram (31.595, 25.248)

Cause
-----

The analysis attaches a macro's current to the middle of each of its M4
supply bars. The core straps on M5 are 5.4 um apart, so the segment macro
(14.6 um wide, eight bars per rail) meets them 2.3 and 3.1 um either side of
its middle, and each bar carries its share of 0.86 mA along about 5 ohm/um of
M4 to a single V4 cut. That local path, not the grid at large, made the extra
5 mV over the rest of the logic band (4.9 mV at its worst cell).

To find the fix, the routed lane's grid was torn up and rebuilt in a copy,
and signoff's own IR scripts were run on it with the same power per instance.
The copy with the grid unchanged gave the recorded figures back exactly:

==========================================  ========  ========
Grid in the copy                            VDD       VSS
==========================================  ========  ========
As built (M5 and M6 at 5.4 um)              1.48%     1.47%
M5 at 2.7 um everywhere                     0.73%     0.76%
M5 and M6 at 2.7 um everywhere              0.69%     0.73%
Own M5 straps at 1.08 um over the 64-word   0.69%     0.70%
macros, core grid unchanged
==========================================  ========  ========

The last one costs routing tracks only over the two small macros, so the
lane's grid script now gives the ESI and segment macros a macro grid of
their own with M5 straps every 1.08 um, joined to their M4 bars and to the
M6 straps above. The band's 256-word macros keep the M4 to M5 connection
alone.

Rerun and sign-off
------------------

The lane was rebuilt from the grid stage on (``make dfe_lane-gds
dfe_lane-views`` at 8 threads, on the synthesis of the earlier 4-thread
run) and signed off whole with the committed configuration. The stage runner
keys each stage to its thread count, so a rebuild at another count starts
again from synthesis and can differ in its figures::

    PASS  ir           2 of 2 items passed, 994 s
    PASS  drc          3 of 3 items passed, 1196 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

================================  ==============  ==============
Figure                            Run 04          Run 06
================================  ==============  ==============
IR drop VDD / VSS                 1.48% / 1.47%   0.70% / 0.70%
Setup slack, SS                   +56.3 ps        +53.7 ps
Hold slack, FF                    +2.8 ps         +2.8 ps
SRAM clock lead, FF / SS          71.4 / 128.3    71.7 / 128.5
Hold buffers                      230 (1.74%)     222 (1.68%)
Placed cells                      7,521           7,512
DRC and router markers            0               0
Power (workload, seed 11)         57.7 mW         57.7 mW
================================  ==============  ==============

The bench gained its new read checks while that run was going, so the lane
was run whole once more on the same layout with the committed bench::

    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The SRAM power in the drop rests on the specification's figures per macro,
and the SRAM paths on typical-only views with a 10% derate, so those figures
are estimates.

Unchecked
---------

The drop of the lane inside the engine, fed from the top's grid, is the
top's run. Mutants in this run's draw left five survivors (10, 17, 97, 103,
108) with the bars met; they are listed for better tests.
