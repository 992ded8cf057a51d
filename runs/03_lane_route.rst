Lane route: first routed lane
=============================

The lane goes from its placed database through scan stitching, the clock tree
and repair at SS and FF, global route with repair on routed wires, fill,
detailed route on M1 to M6 (4 threads), and extraction with the kit's
rules. This record covers the first two complete routes. Both global routes
ended without overflow, after two extra iterations that removed what the
first pass left::

    M4              244684         26654           10.89%             0 /  0 /  0
    M6              276936         43926           15.86%             0 /  0 /  0
    Total          1413840        169599           12.00%             0 /  0 /  0

First route: one marker at the EVI column
-----------------------------------------

Detailed routing fell from 1,927 violations after the first pass to one
after the fifth, and that one stayed through all 64 passes (32 minutes)::

    violation type: Metal Spacing
        srcs: net:evi_data\[0\] inst:u_evi_bank1/u_ram
        bbox = (15.3520, 72.4800) - (15.3760, 72.5280) on Layer M4

The two EVI macros were stacked with their edges touching. The upper macro's
``rd_out[0]`` pin lies 48 nm above its lower edge, and the lower macro's M4
obstruction covers its whole outline. M4 asks for 72 nm between a wide shape
and any other, so the pin itself breaks the rule and no route can mend it.

The floor plan now places the lower EVI macro 144 nm west of the upper one,
which keeps them stacked edge to edge in height and leaves 120 nm across
between the pin and the obstruction. Each EVI macro gets its own pin-access
blockage, split at the last row edge below the upper macro's halo, so that
no endcap lies inside a blockage.

The extracted timing of that first route also showed hold slightly missed at
input ports and scan paths, after a global-route repair with no margin::

    wns SS 50.2 ps
    hold SS -0.7 ps
    hold FF -0.1 ps

Global route now repairs hold with 2 ps over the uncertainty.

Second route
------------

The second route reached no violation after five passes (23 minutes, 6.1 GB
at its peak). The final database, DEF, netlist, SPEF and GDS were then
written. The GDS merge leaves the fakeram cells empty, since the kit ships no
layout for them (``GDS_ALLOW_EMPTY=fakeram.*``)::

    [WARNING] LEF Cell 'fakeram_256x128' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

=============================  ==================  ==================
Figure                         First route         Second route
=============================  ==================  ==================
Overflow at global route       0                   0
WNS at global route, SS        27.5 ps             52.0 ps
Router violations              1                   0
Setup WNS, SS (extracted)      50.2 ps             56.3 ps
Setup WNS, FF (extracted)      264.8 ps            253.6 ps
Hold, SS and FF (extracted)    -0.7 and -0.1 ps    3.3 and 2.7 ps
Hold in shift, SS and FF       not run             3.3 and 2.7 ps
Hold buffers                   131 (1.00%)         230 (1.74%)
Standard cells, area           7,417, 959.3 um2    7,521, 965.5 um2
Wire length                    97,441 um           97,537 um
=============================  ==================  ==================

The worst setup path at SS runs from the EVI base register into the address
of ``u_evi_bank0/u_ram``. Hold is tightest at the descriptor inputs, whose
minimum input delay is 30 ps.

SRAM clock lead on the routed tree
----------------------------------

The lead is larger on the extracted tree than the clock tree stage estimated,
because the SRAM clock's long wires are faster than the estimate:

======  ==============  ==============
Corner  Clock tree      Routed
======  ==============  ==============
FF      52.7 ps         71.4 ps
SS      102.7 ps        128.3 ps
======  ==============  ==============

Both exceed the 45 ps that FF needs. The lead at SS costs the SRAM address
paths setup time, and they still keep 56 ps.

Unchecked
---------

- The views for the top were written from the routed lane, one corner per
  session, and were not read back at the top here.
- The scan chains were traced in the routed database against their record,
  but no shift simulation was run.
