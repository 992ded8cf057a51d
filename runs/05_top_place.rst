Top placement with the lane's timing view
=========================================

The engine top was placed with the routed lane's abstract and its SS view,
eight copies in two columns of four rows. The outline follows from the
lane's LEF (149.094 x 115.020 um) and the strips::

    outline 340.200 x 543.780 um, ratio 1.598
    strips west 15.012 east 15.012 south 34.944 north 13.080 um, channels vertical 11.988 horizontal 11.892 um
    M7 reservation: 1772 of 5316 tracks at 0.064 um pitch, first at x = 0.016 um

Placement and repair
--------------------

Without timing repair after global placement the top stayed between -85 and
-406 ps at SS. Closing the channels to logic altogether pushed the register
block up the 15 um west strip and gave -636 ps. The flow now limits logic to
25% of each channel and runs repair_timing and two slew repairs::

    wns -1.2 ps
    tns -1.2 ps
    hold wns 22.5 ps (ideal clocks)
    cells 19405, SLVT 21.0%

The worst path is ``desc_valid[7]`` through the accept gate and the credit
counter's compare to ``g_lane[7].u_west/desc_ready`` (-1.2 ps), then lane 6
(+4.5 ps). The 400 ps descriptor budget leaves about 440 ps for the port
buffer, the accept and the counter, whose compare chain takes about 290 ps.
Next come the fanout of the core reset, ``u_core_reset`` into the staging
words of the register block (+11.9 to +24 ps).

================================  ===========  ==========
Figure                            No repair    Repair
================================  ===========  ==========
WNS at SS                         -85 to -406  -1.2 ps
Cells                             about 8,000  19,405
================================  ===========  ==========

A trial global route
--------------------

A global route of an earlier run of this placement, outside the flow, ended
with congestion and a routed estimate far from closure::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    tns max -7352.1

The congestion markers cluster around x = 40 to 155 um and y = 258 to 292 um,
in the horizontal channel between rows 1 and 2 and over the west column,
on nets of the register block, the table command root and the row stages of
rows 0 and 1. The register block and the broadcast root were placed there,
not in the south strip that the floorplan plans for them, so the staging row
and the read-back run vertically through a 12 um channel.

Next
----

- Fence the register block, the crossing and the broadcast root into the
  south strip, and the west and east stages into their strips.
- Precompute the credit counter's next "available" for both accept cases,
  so the ``desc_valid`` path keeps one select level (RTL).
- Register a copy of the core reset per region, keeping the cycle counts of
  the interface document (RTL).

Unchecked
---------

Shift-mode timing beyond the early run, hold with a real clock tree, IR drop
and every check that needs the routed top.
