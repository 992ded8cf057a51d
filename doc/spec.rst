Specification
=============

chesterlite-dfe is the split-horizon and designated-forwarder engine of one
ingress pipeline of a provider-edge router. It takes one EVPN-MPLS descriptor
per lane and cycle and returns one result per descriptor, a fixed 8 cycles
later. A core-side descriptor, from a remote PE, is resolved to a local flood
mask with split horizon and designated-forwarder filtering. An access-side
descriptor, from a local attachment circuit, is resolved to one pseudowire of a
multihomed remote segment, or passed through with its upstream result. The
chip carries two engines.

The ports, formats, registers and the outcome of every pair of requests that
can meet are given in the interface document. This document gives the
structure, the pipeline, the floorplan and clocking, and the sizes and margins
derived from the targets.

Targets
-------

==================================  =========================================
Item                                Target
==================================  =========================================
Core clock                          1.125 GHz (889 ps) at SS, 0.63 V, 100 C
Register clock                      200 MHz, asynchronous to the core clock
Scan shift                          100 MHz, both clocks
Throughput                          one lookup per lane per cycle, 8.999 G/s
                                    at eight lanes, lost only on write cycles
Accept to result                    8 cycles, fixed (9 at most)
Setup uncertainty                   27 ps
Hold uncertainty                    5 ps (A0), 10 ps (B0)
Data transition                     150 ps (A0), 100 ps (B0)
On-chip variation                   5% early and late
SLVT share                          32% of cells at most
Hold buffers                        10% of cell area at most, after B0
Partition utilization               52%, rectangular
Engine outline                      rectangle near 1.6:1
Plain channels                      12 um at most
Static IR drop                      3% per rail in all, 1.0% lane and 2.0% top
==================================  =========================================

Structure
---------

We build the engine in two levels. The lane partition ``dfe_lane`` is
hardened once and placed ``LANES`` times. The engine top ``dfe_top`` holds the
register port and its crossing, the register block, row staging and write
broadcast, credit and ready control, and the edge pipelines.

``LANES`` is a parameter of the top, 6 to 8, default 8. At eight lanes the
plan is 8 x 20,000 + 14,000 = 174,000 cells and 72 SRAMs. The first synthesis
decides the value, as the one whose total comes nearest 174,000 cells.

The lane contains:

- a label resolver (EVI and ESI index, range checks, entry checks);
- a segment filter (flood AND DF AND segment enable, source bit cleared);
- a two-way hashed MAC resolver with four key compares;
- an aliasing selector (flow digest modulo the live members);
- a result formatter;
- a table port (writes at the table's read stage, reads in idle slots, the
  lane configuration);
- nine SRAMs, each behind a wrapper.

================  =================  =====  ==========================
Table             Macro              Count  Size (um)
================  =================  =====  ==========================
EVI labels        fakeram7_256x32    2      8.36 x 42
ESI labels        fakeram7_64x21     1      5.51 x 11.2
Segments          fakeram7_64x28     1      14.63 x 6
Group/DF          fakeram_256x128    2      16.72 x 84
MAC               fakeram_256x128    2      16.72 x 84
Alias             fakeram_256x128    1      16.72 x 84
================  =================  =====  ==========================

No SRAM is shared between lanes, and none is narrowed or made shallower. The
macros are single port, with 218 ps from clock to output and 50 ps of setup
and hold, and only a typical view. Timing at their pins is therefore an
estimate, taken with a 10% derate. Every macro has a model of our own in the
testbench, because the kit's model ORs a write into the array and the 64x28
has none.

Pipeline
--------

Edges are counted from the accept edge E0, at which ``desc_valid`` and
``desc_ready`` are sampled.

=====  ===========  ===============================  ==========================
Edge   Place        Core-side                        Access-side
=====  ===========  ===============================  ==========================
E0     top, west    descriptor register              same
E1     lane input   descriptor and table command     same
E1-E2  lane         EVI and ESI index, range check   MAC hashes, row addresses
E2     SRAM         EVI bank and ESI read            MAC way 0 and way 1 read
E3     lane         EVI entry, source segment        four compares, hit, remote
                                                     segment
E4     SRAM         group/DF bank and segment read   alias read
E5     lane         bank mux, flood AND DF AND       live count, digest modulo,
                    enable, source bit cleared       member select
E6     lane output  result formatter                 result formatter
E7     top, east    result register, drives res_*    same
=====  ===========  ===============================  ==========================

The receiver samples the result at E8, so accept to result is 8 cycles for
every lane and every descriptor. One cycle of the 9-cycle bound was kept in
reserve for a retiming stage that placed timing might call for. No run did,
and the RTL was frozen at commit bdc04c7 with the latency at 8 cycles.
After freeze an RTL change needs a reason from a report, a review finding
or a failing test, given in its commit.

- The dependent lookup goes through the E3 register: the EVI entry's instance
  addresses the group/DF read at E4, so no SRAM output drives an SRAM address
  in the same cycle.
- The digest moduli for live counts 3, 5, 6 and 7 are computed in E1 to E4,
  so E5 only selects among them. Counts 1, 2, 4 and 8 take low bits.
- The segment enable vector is 64 flops beside the filter. Bit s is written
  with segment row s at the write's E4 edge. It is table content and has no
  reset.

Table writes and reads
----------------------

A write takes one slot. The top holds ``desc_ready`` low on every lane for
one cycle. The broadcast passes through the same registers to every lane (a
root register, one register per row in the west strip, the lane's input
register), and arrives with the empty slot at E1. The lane writes tables with
a read stage at E2 (EVI, ESI, MAC) at the slot's E2 edge, and those read at E4
(segment, group/DF, alias) at its E4 edge, so every descriptor sees either the
old or the new row in every table. The write's acknowledge is given after the
E4 edge.

A read never takes a slot. The named lane keeps it pending and serves it on
the first cycle in which its macro is idle at its read stage. The lane then
returns the word with ``tbl_rvalid``, through a row register and the root
register to READ_DATA. The register port acknowledges the read command at
once, so a read that waits on busy traffic never blocks the writes that would
change the traffic.

Flow control
------------

Each lane has a credit counter in the west strip, next to ``desc_ready``. The
loop is counted as follows, with T the receiver's cycles from sampling a
result to launching its credit:

=============  ==========================================
Edge           Event
=============  ==========================================
E0             accept, one credit taken
E8             receiver samples ``res_valid``
E9 + T         credit pulse registered in the east strip
E10 + T        credit registered again, in the west strip
E11 + T        counter and ``desc_ready`` updated
E12 + T        next accept on that credit
=============  ==========================================

A lane runs at full rate when its credit count is at least 12 + T. The reset
value of 16 covers T up to 4, and the counter holds up to 63. A result is
never held back for credit.

Clocks and modes
----------------

===========  ===========  =========  ============================================
Clock        Port         Period     Domain
===========  ===========  =========  ============================================
core_clk     core_clk     0.889 ns   lanes, edge pipelines, register block,
                                     broadcast
reg_clk      reg_clk      5.0 ns     register port request capture and response
===========  ===========  =========  ============================================

- ``reg_clk`` is asynchronous to ``core_clk``. All crossings are in the top,
  next to the register port. The request level crosses to ``core_clk``
  through a two-flop synchronizer, with address, data and direction held
  stable while it is high. The acknowledge level crosses back the same way,
  and read data is captured in ``reg_clk`` when the synchronized acknowledge
  rises. The lane has only ``core_clk``.
- Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and
  ``scan_en`` is 1. No path crosses between the clocks in shift, because
  every chain lies in one domain. Both levels time ``scan_en`` as an input in
  ``shift``, like the chain ports, and hold it at 0 by case analysis in
  ``func``, so the top's paths to every SE pin and to each lane's ``scan_en``
  pin are checked.
- Clock gates are ICG cells behind a wrapper, with their test enable on
  ``scan_en``, on register groups that share an enable (staging row,
  configuration, read data).
- The credit counts from the register block to the row registers are a
  two-cycle multicycle path in ``func``. A counter takes the row's copy only
  on the row's load, which a write of the control register raises. That
  write is an access of its own, so the counts never change on the edge that
  raises the load. The credit load proof (``make formal``) shows this at
  every row from any register traffic and reset, and fails on an RTL copy in
  which the control write also sets the counts. Hold keeps its
  single-cycle check.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously
at the port. Each is synchronized in its own domain by two flops and used
synchronously, because the kit's scan flops have no asynchronous reset. The
lane receives ``rst_n`` from the top, registered at the root and once per row
like the broadcast. Datapath registers behind a valid bit have no reset.

- A core reset is a link reset. It clears every pipeline, credit counter,
  register of the register map and the lane configuration, drops a waiting
  table read, and sets ``reset_seen``. Results in flight are lost, so the
  descriptor sender and the result receiver must be reset with it. Table
  contents and the segment enable vector are kept.
- ``desc_ready`` and ``res_valid`` go low at the third ``core_clk`` edge after
  ``core_rst_n`` falls (two synchronizer flops, then the output register).
  ``desc_ready`` then stays low until software sets ``enable``, which it
  does after rewriting the label bases and credit counts. Without this, a
  lookup could read tables written for other bases.
- The lanes leave the core domain's reset three cycles later than the root
  and run on for those cycles, so a write they have started still reaches
  its E4 edge. The root keeps its own copy of the write's table, row and
  data, taken when the write starts, and its write slot is cleared by the
  registered lane reset rather than by the core reset. A write cut by a
  core reset is therefore performed in every lane or in none, and never
  lands on another row.
- The credit counters load at the first ``enable`` after a core reset and
  ignore credit pulses before it. Clearing and setting ``enable`` later never
  reloads them, because the receiver may still hold every credit.
- A register reset clears only the ``reg_clk`` side. ``reg_ack`` goes low at
  the third ``reg_clk`` edge. The ``reg_clk`` side raises its request to the
  core only while the synchronized acknowledge and drop are both low, so a
  stale acknowledge never completes a new access.
- The core domain synchronizes the ``reg_req`` pin by two flops of its own,
  beside ``core_rst_n``, and keeps a stale flag. The port's request can
  outlast the pin: it stays high for two ``reg_clk`` edges after a master
  that is reset with the port lowers ``reg_req``, and while an acknowledge
  given before a core reset is still crossing. While the synchronized reset
  is low, either one seen high sets the flag, and the pin seen high also
  clears a second flag that records whether the pin has since been seen low
  on two cycles in a row. The stale flag clears when the port's request is
  seen low after that second flag is set. A new request can therefore follow
  on the pin at the edge where the port leaves a cut request, and it is not
  taken for the stale one, while a request held high through the reset keeps
  the flag and is dropped. One cycle of low pin is not enough. The port's
  request can reach its synchronizer up to one core period after the pin's
  fall reaches the other, and the two can resolve a cycle apart, so the pin
  can be seen low up to two cycles before the port's request for it is seen
  high.
- A request that reaches the core with the flag set is dropped. It is not
  performed, and the core answers it on a drop line of its own, which the
  ``reg_clk`` side synchronizes like the acknowledge and which follows the
  request four-phase. The ``reg_clk`` side completes the request on the drop
  with a read word of 0. An acknowledge that is still crossing from before
  the core reset wins over the drop, and completes its access with the
  core's read word, which the drop leaves unchanged.
- A register reset on either side of the core reset therefore leaves the
  decision unchanged, a request cut by a register reset is never performed
  after a core reset that it was raised before, and an acknowledge or drop
  for a request is given only while the core domain is out of reset.
- A core reset therefore returns the handshake to idle without a spurious
  access, even when it ends before a request raised ahead of it has crossed,
  and an access raised in the first cycle after it is served.
- The core's read word has no reset, and only a read changes it. An
  acknowledge that is already crossing when a core reset takes hold still
  carries its word, which stays stable until the ``reg_clk`` side has
  captured it.

Port budgets
------------

Every data port of the lane is registered inside the lane next to its pin,
with nothing but buffers between, so one partition master closes in all eight
placements. ``core_clk`` and ``scan_en`` are the exceptions: ``scan_en`` is
timed in shift mode and held by case analysis in func mode.

The longest top route after the per-row registers runs from the west strip to
an east lane's descriptor pins: about 185 um along the row's channel and up
to 127 um up the vertical channel, about 300 um in all. At SS a repeated route
of that length on M4 to M6 takes about 130 ps, and the launching register
about 60 ps, so the top side needs about 200 ps of the cycle.

We give each lane port 480 ps of outside delay (54% of the cycle) and keep
409 ps (46%) inside the lane, so both sides have more than 40%. Delays count
from the mean clock arrival at the registers. The minimum outside delay is
30 ps, which the top's launching register alone exceeds at FF.

The engine's own port budgets are the specification's: descriptor input
400 ps, credit-return input 356 ps, result and ready output 444 ps (the ready
output is held to the result's figure), and the register port 2.0 ns in and
out.

Every port is driven in the constraints by a BUFx4 cell and loaded with
5 fF, so no port is timed kinder than a mid-size buffer and a short wire.

Floorplan
---------

Engine
~~~~~~

- Lanes in two columns of four rows, all in R0. Row 0 is next to the south
  strip. Lane 2r is the west lane and lane 2r+1 the east lane of row r.
- Plain channels between partitions are 12 um: one vertical between the
  columns, and one horizontal south of each row above row 0. They hold only
  the top's repeaters and pipeline registers, in rows kept for them, and
  leave room for the B0 buffers.
- A west strip (22 um) holds the descriptor registers, credit counters and
  ready logic, and each row's stage. An east strip (15 um) holds the result
  and credit registers. A south strip (35 um) holds the register port, the
  crossing, the register block, the staging row and broadcast root, the clock
  entry and the scan ports. The broadcast root takes the strip's south-west
  corner, at the foot of the west strip.
- Each lane's chains enter and leave at the bottom of its west edge, so the
  west lanes' scan ports sit at the foot of the west strip and the east
  lanes' at the foot of the vertical channel, next to the clock.
- Pins follow their lane. The west and east pins of lanes 2r and 2r+1 lie
  within row r's height.
- The broadcast, read-back and lane reset are registered once per row in the
  west strip, at equal depth for every lane. They reach the west lane
  directly and the east lane through the row's channel.
- Repeaters stay off the lanes. A repeater tree that runs east to west
  across a lane takes one side of it for all its cells: the north side where
  the tree's own pins lie mostly within 35 um of the lane's north edge, and
  otherwise the south side, where each row's crossing traffic runs. Without
  this rule the legalizer moved each repeater to the nearest free row, and a
  read-back wire of row 0 zigzagged between the south strip and the channel
  of rows 0 and 1, over 640 ps. Trees that run north to south, which M7
  carries over a lane, and cells within 10 um of a lane's west or east side
  go to the nearest free row.
- Every third M7 track, counted from the M7 track origin, is blocked over the
  whole outline and stays free for the chip's buses. The top routes signals
  on M1 to M7 and uses M8 and M9 for power only.

The plan's lane of 164 x 127 um gave an engine of 15 + 2 x 164 + 12 + 15 =
370 um by 35 + 4 x 127 + 3 x 12 + 13 = 592 um (1.60:1), the last 13 um being
a north margin for the top row's pins and grid. The lane as synthesized has a
die of 149.1 x 115.0 um. The west strip is 22 um rather than the planned 15,
because besides the descriptor side it carries the broadcast up to rows 1 to
3, their read-back and credit counts, and the west lanes' chains: beside row
0 about 650 nets cross it northward, and a 15 um strip has about 600
vertical tracks after the router's adjustment. The engine is therefore 22.0 +
2 x 149.1 + 12.0 + 15.0 = 347.2 um by 34.9 + 4 x 115.0 + 3 x 11.9 + 13.1 =
543.8 um (1.566:1). The channels are the widest that keeps every lane on the
placement grid and its pins on routing tracks: 11.99 um vertical and 11.89
um horizontal.

Channel tracks
~~~~~~~~~~~~~~

The horizontal channel south of row r carries the east lane's 113 descriptor
bits, the west lane's 97 result bits, the east lane's broadcast (146 bits with
reset) and its read-back (33 bits), 389 signals in all. A 12 um channel has
250 M4 tracks (48 nm pitch) and 187 M6 tracks (64 nm pitch), 437 in all,
before the M6 straps and the local wiring of the channel's own cells take
their share. Row 0's traffic runs in the south strip instead. The vertical
channel carries the same signals over at most one row height, on M3, M5 and
the free two thirds of M7 (333 + 250 + 125 tracks). The horizontal channels
are the tight resource, and global routing judges them.

Lane
~~~~

- The five 256x128 macros and the two EVI macros form a band along the north
  edge, flush with it. Macro pins face the logic, so each facing pair shares
  one channel: the EVI column (MY), group/DF 0 (MY) and 1 (R0) with the bank
  mux and filter in their channel, MAC 0 (MY) and 1 (R0) with the compares in
  theirs, and the alias macro (R0) at the east end.
- The ESI and segment macros sit in the logic band near the input.
- The logic band runs along the south edge. Descriptors enter at its west end
  and results leave at its east end.
- The outline is set from the first synthesis to 52% utilization, counting
  cells and macros over the core. The first synthesis gave 6,117 cells and
  747 um2 of cell area, against the plan's 20,000 cells. With scan flops
  counted at their own size and the 164:127 proportions kept, the core is
  146.9 x 113.9 um (16,742 um2), of which the macros' outlines take
  7,874 um2. The placed lane reads 53.1% and the routed lane 53.5%.

Clock tree
----------

- The core clock enters at the south strip. Two trunks leave the port side
  by side and run up the vertical channel, each split at the middle of the
  engine and again between rows 0 and 1 and between rows 2 and 3, so that
  every row's tap is the same wire length from the port.
- The register trunk has a tap for each row's west strip and east strip, two
  for the ungated registers of the south strip and one for the south strip's
  clock gates. The tree builder makes the leaf trees below each tap. Delay
  buffers ahead of the south taps then bring every tap's mean arrival up to
  the latest, since the south taps are a trunk's length nearer the port.
- Each trunk's middle buffer drives its two halves through a feed buffer
  halfway to each, so that no trunk wire runs half the engine's height from
  one driver; two trunk inputs were over the 150 ps transition limit without
  them.
- The lane trunk drives each lane's clock pin through a leaf buffer beside
  it. The east lanes' leaves get delay buffers up to the latest pin, because
  the west lanes' pins are a row's channel farther from their tap.
- Every balance is made at SS and FF together. A BUFx12 delay buffer on a
  short wire takes 22.2 ps at SS and 14.0 ps at FF, 1.6 times over, while
  the trunks' long wires grow by less, so a branch evened at FF alone is
  late at SS. Run 12's south taps, evened at FF, came out 64 to 124 ps
  behind the row taps at SS. Each branch therefore gets the count of delay
  buffers that leaves the smaller miss at the worse corner.
- The lane pins lead the top's registers by the lane's own insertion delay
  to its registers, so that lane and top registers meet near one arrival.
  The target is the clock tree path of the lane's views (168 ps at FF,
  255 ps at SS). Delay buffers ahead of the register trunk are added while
  the mean lead falls short of it at the worse corner. The window that the lane's view allows is about
  110 to 224 ps at FF: below it the lane's input registers miss hold against
  the top's, and above it the top's result registers miss hold against the
  lane's outputs.
- The clock stage balances on wire estimates, which the routed trunks do
  not follow: on the extracted layout the taps spread over 71 ps at FF.
  The same delay buffers therefore even the taps, the lane pins and the
  lead twice more: on the global route's wires, in at most three rounds,
  each against that round's latest arrival, since each whole new global
  route moves the clock wires by about 20 ps; and once on the extracted
  wires of the detailed route, after which only the touched nets are routed
  again.
- The tree builder was first given the whole net. It spread the strips'
  registers over 115 ps at FF and put the lanes and the clock gates on one
  macro tree, which clocked the gated registers about 200 ps early. That
  needed over 6,900 hold buffers before the resizer stopped.
- Inside the lane, the SRAM clock pins are tapped ahead of the registers that
  drive the SRAM inputs, by at least 45 ps at FF (about 85 ps at SS). The
  macros need 50 ps of hold, and a lead of 45 ps at FF covers most of it by
  skew rather than by thousands of hold buffers. The SRAM read paths gain the
  same time, and the register-to-SRAM setup paths keep over 300 ps at SS.

Power grid and IR drop
----------------------

The 3% static drop per rail (18.9 mV at 0.63 V) is shared out between the
levels, since their drops add: 1.0% (6.3 mV) in the lane and 2.0% (12.6 mV)
in the top.

- Lane grid: M1 and M2 rails, M5 and M6 straps, power pins on M6.
- Top grid: rails and M5 and M6 straps in the strips and channels, an M8 and
  M9 mesh over the whole engine, and M7 only as via landings between M6 and
  M8 on tracks that are not reserved.
- SRAM power for IR is 4.0 mW per 256x128, 1.5 mW per 256x32 and 0.6 mW per
  64-word macro, 24.2 mW per lane. Over the lane's 7,724 um2 of macros the
  256x128 and 256x32 macros draw about 3.0 W/mm2, and about 1.2 W/mm2 over
  the whole lane.
- The top is fed from bumps. Each rail's bumps lie on a 50 um square grid,
  with VDD and VSS offset by 25 um in both directions. Each bump is a 16 x
  16 um pad, given to the analysis as source points on every M9 strap under
  its footprint, not as one point and not as every strap. At about 1.6 W/mm2
  this arrangement reads about 1.3% on the kit, within the top's 2.0%.
- M8 and M9 straps are 1.6 um wide. Their pitch is set in the top's grid
  script and checked by the top's IR run against 2.0%.

Test
----

- Full scan, 8 chains per lane and 4 in the top. The ``reg_clk`` flops form
  a top chain of their own, so no chain mixes clocks. No chain ends on a
  synchronizer's first stage.
- The kit's scan flops have only an inverted output, so chains invert, and
  the shift simulation allows for that.
- ``scan_in`` and ``scan_out`` bits 3..0 are the top's chains, and bit
  4 + 8l + c is chain c of lane l.
- In ``func`` the chain ports carry no data, so their setup is not timed
  there, but their hold is, against the same minimum delay as in
  ``shift``, so that the flow's hold repair, which runs in ``func``, covers
  the shift paths into the lanes' chain pins. Chain 3's ports are delayed
  against ``reg_clk`` and the others against ``core_clk``, each against its
  chain's own clock.

B0 revision
-----------

B0 raises the hold uncertainty to 10 ps and lowers the data transition limit
to 100 ps. It is a scripted ECO on the routed A0 databases of the lane and the
top, with RTL, function, macro placement, outlines, pins, clock tree and grid
frozen, and at most 4% of the instances of each level added, resized or
moved. Room for it is kept from the start: whitespace spread by the 52%
utilization, channels kept clear of logic, and A0 repair aimed so that few
nets sit between 100 and 150 ps.
