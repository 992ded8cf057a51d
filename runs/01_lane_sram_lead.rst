Lane clock tree: SRAM clock lead
================================

The lane's SRAM clock pins must be clocked at least 45 ps ahead of the
registers that drive the SRAM inputs at FF (the specification, section Clock
tree). We take them off the clock net before the tree is built, build the
register tree with a BUFx12 tree on M5 wire estimates, and then hang them on a
tap of their own: a root buffer on the clock port's net and a leaf buffer
beside each SRAM clock pin. The stage measures the lead per SRAM as the
earliest clock arrival at a register in the fan-in of that SRAM's inputs, less
the SRAM's own arrival, and stops when it is under 45 ps at FF.

First attempt
-------------

With the SRAM tap on the port net and the register tree as the tree builder
made it, the stage stopped::

    u_esi/u_ram               59     FF     104.0     129.2     143.2      25.2
    u_esi/u_ram               59     SS     174.0     229.1     245.3      55.1
    lead ff 25.2 ps
    Error: cts.tcl, 116 SRAM clock lead 25.2 ps at FF, below 45 ps

The SRAM path from the port takes 94 to 114 ps at FF. The fakeram clock pin is
25 fF, so each leaf buffer alone takes about 40 ps, and the alias macro at the
east end of the band sees the longest wire. The register tree reaches its
registers at 125 to 170 ps, and the earliest of them, behind the
configuration clock gate, feed the EVI and ESI addresses. There is nothing
earlier than the port to tap, so the SRAM path cannot be shortened by moving
the tap. Larger leaves did not help, because their input load slows the root:

==========================  ===============
SRAM leaf and root          Lead at FF (ps)
==========================  ===============
BUFx6f and BUFx12           25.2
BUFx12 and BUFx12           21.0
BUFx16f and BUFx12          18.6
BUFx16f and BUFx16f         23.3
==========================  ===============

Fix
---

Two BUFx12 stages now sit between the port and the roots of the register tree
(its own root and the clock gates' branch). The register insertion grows by
about 24 ps at FF and 45 ps at SS, and the top sees it in the lane's timing
views. The SRAM tap stays on the port.

==============================  ==========  ==========
Figure                          Before      After
==============================  ==========  ==========
Lead at FF, worst SRAM          25.2 ps     52.7 ps
Lead at SS, worst SRAM          55.1 ps     105.2 ps
Register insertion, mean, FF    about 147   170 ps
Register insertion, mean, SS    about 245   294 ps
Setup WNS at SS after repair    not run     59.7 ps
==============================  ==========  ==========

The worst setup path after the tree is now the EVI address (``e1_desc[91]``
into ``u_evi_bank0/u_ram``), which loses the lead at SS. It keeps 59.7 ps,
well short of the 300 ps that the specification expects for
register-to-SRAM paths, because the label index arithmetic sits in that cycle.
The lead at SS is above the specification's figure of about 85 ps, since the
buffers' delay ratio between SS and FF is about 1.7 here.

Hold margin
-----------

Hold repair at both corners then ran with three margins over the 5 ps
uncertainty. Most of the extra buffers of the larger margin went to input
ports, whose minimum input delay is 30 ps from the mean clock arrival:

===========  ============  ===================
Margin       Hold buffers  Share of cell area
===========  ============  ===================
0 ps         73            0.56%
2 ps         104           0.79%
5 ps         221           1.67%
===========  ============  ===================

We kept 2 ps, against the change that routing brings, and leave the rest to
the B0 ECO, which raises the uncertainty to 10 ps.

Unchecked
---------

- The lead is measured on placement estimates here. The routed figures are in
  the route record.
- No timing of the tree was run at TT, where signoff checks clock pin slew.
