Trial netlist: cell counts, LANES and placed timing
===================================================

The first synthesis of both levels was at full size: every unit, and all
nine macros per lane at their stated sizes. The lane came out at about a
third of the plan's estimate.

Cell counts
-----------

ORFS synthesis (hierarchical, ``-noabc``, empty adder map, LVT then SLVT,
CORNER = WC), from the synthesis reports::

    Synthesized lane: 6117 cells
         7951 7.06E+04 dfe_top

=====================  ==========  ===========  ====================
Level                  Plan        Synthesized  Placed
=====================  ==========  ===========  ====================
``dfe_lane``           20,000      6,117        7,521 (after route)
``dfe_top``, own       14,000      7,943        19,405
Engine, eight lanes    174,000     56,879       79,573
=====================  ==========  ===========  ====================

The lane's flops are 964, and its standard-cell area is 747 um2 against
7,874 um2 of macros. The plan's estimate assumed far more logic per lane
than the lookup needs, and nothing was added to reach a size. The top's own
count more than doubles in placement, because repair buffers the long routes
of the broadcast and of the edge pipelines across a 340 um wide engine.

LANES
-----

The rule is to take the value from 6 to 8 whose total comes nearest 174,000
cells. Every value falls short, and each lane fewer removes another 6,117
cells and part of the top, so 8 comes nearest (56,879 at synthesis) and
``LANES`` stays at its default of 8. The
throughput is then 8.999 G lookups/s, as planned.

Outlines
--------

- Lane: core 146.9 x 113.9 um, die 149.1 x 115.0 um, 52% utilization from
  the synthesized area (51.5% after floorplan, 53.1% placed).
- Engine: 340.2 x 543.8 um, ratio 1.598, with strips of 15.0 um (west and
  east), 34.9 um (south) and 13.1 um (north), and channels of 12.0 um
  (vertical) and 11.9 um (horizontal).

Placed timing at SS
-------------------

Scan flops, clock gates, 5% derates (10% on the fakeram macros) and 27 ps of
setup uncertainty, with ideal clocks:

=====================  ==========  =========  =========================
Level                  WNS         TNS        Worst path
=====================  ==========  =========  =========================
``dfe_lane``           0 (+97.9)   0          alias read to member select
``dfe_top``            -1.2 ps     -1.2 ps    with the lane's timing view
=====================  ==========  =========  =========================

Both are within 5% of the period (no worse than -44 ps), so no RTL change
was called for.

Unchecked
---------

- The top's placed report still lists the lane copies' ``scan_in`` pins as
  unconstrained endpoints.
- Power and IR were not run at placement.
