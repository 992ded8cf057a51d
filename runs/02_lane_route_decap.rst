Lane detailed route: decap fill stalls the router
=================================================

We fill the lane's rows before detailed routing, so that the router sees the
fill and no later step can put metal next to finished wires. The first route
stage filled with the platform's list, decap cells (DECAPx1 to DECAPx10) and
fillers, in both Vts. Global routing had ended without overflow.

What we saw
-----------

After 17 minutes on 4 threads the router's first pass still stood at its
first progress line, and the process had grown from 0.7 GB to 5.9 GB::

    [INFO DPL-0001] Placed 22683 filler instances.
    ...
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.

We stopped it and ran two copies of the stage side by side from the same
global route, one without fill and one with fillers only (FILLER and
FILLERxp5, both Vts). Both reached 20% of the first pass in under three
minutes and kept the same count of violations at every step, so the decap
cells were the cause. The first pass then took 11.6 minutes::

    [INFO DRT-0199]   Number of violations = 1927.
    [INFO DRT-0267] cpu time = 00:44:25, elapsed time = 00:11:36, memory = 4786.59 (MB), peak = 5545.02 (MB)

Fix
---

The route stage fills with FILLER and FILLERxp5 cells alone, so the lane has
no decap. The static drop that signoff judges does not count decap.

=============================  =====================  ====================
Figure                         Decap and fillers      Fillers only
=============================  =====================  ====================
First pass after 3 minutes     under 10%              20%
First pass after 17 minutes    10%                    finished (11.6 min)
Peak memory in the first pass  5.9 GB at 17 minutes   5.5 GB
=============================  =====================  ====================

Unchecked
---------

- Why the decap cells slow the router so much was not looked into further.
- Dynamic drop, which decap would help, is not analysed for the lane.
