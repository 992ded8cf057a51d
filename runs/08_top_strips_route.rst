Top placement by rank, a wider west strip, and the first routed top
===================================================================

Run 07 left the top's global route without convergence. This run found the
cause in the placement and the pin plan rather than in the router, and fixed
both before the route was judged again.

Stacked units
-------------

A picture of run 07's clock-tree database, coloured by unit, showed the
register block as a dense diamond at the south-west corner of the core, and
each row stage as a diamond at the south-west corner of its lane. The strip
stage had clamped each cell into its strip, so every cell that the global
placer had put in a channel landed on the strip's nearest corner, and
legalization spread the pile out from there. Of the nets inside the west
strip that crossed a line 5 um above the south strip, 392 were the register
block's own.

Two ways to place inside the strips by the placer itself failed:

- A second global placement with every other cell held and hard blockages
  outside the strip diverged (``GPL-0305``) or finished with a quarter of the
  south units' area still outside (overflow 0.245). The placer counts the
  held cells under the blockages as free-area users, and cells that start
  inside a wide blocked area feel no density force.
- Scaling each unit's placed box into its strip kept the first placement's
  clusters, since most cells of a unit sat on one channel edge.

The strip stage now spreads the cells of each strip by rank: their order in
x and in y from the first placement is kept, and the ranks are laid out
evenly over the strip. The broadcast root takes the south-west 40 um of the
south strip, at the foot of the west strip that its wires climb, which took
placed WNS at SS from -13.4 ps (root in the middle of the south strip, 25
repeaters to row 3) to +12.9 ps.

Scan wires over the lanes
-------------------------

With the units spread, one iteration of global routing left 17,241 of
overflow, almost all vertical over the lanes. The congestion report's nets
traced back through their repeaters to the lanes' scan ports: the 128 lane
chain ports were spread along the south edge east of the clock, and their
wires climbed straight over the lanes to the lanes' west edges, where only M7
runs north::

    4059 ('PORT/scan_in[]', ('g_lane[].u_lane/scan_in[]',))
    3889 ('g_lane[].u_lane/scan_out[]', ('PORT/scan_out[]',))

Each lane's chain pins lie at the bottom of its west edge. The west lanes'
chain ports now sit at the foot of the west strip, and the east lanes' at the
foot of the vertical channel beside the clock. One iteration then left
10,806, now in the west strip beside row 0.

West strip
----------

Nets with a pin in the west strip crossing a horizontal line in row 0
numbered 602 to 656: the broadcast to rows 1 to 3, their read-back and
credit counts, the descriptor side of row 0 and the west lanes' chains. At
15 um the strip has about 600 vertical tracks after the router's 25%
adjustment. The floorplan now makes it 22 um, so the engine is 347.2 um by
543.8 um (1.566:1), still within the band that rounds to 1.6. One iteration
then left 4,199, all in single nets crossing a lane in a column whose M7
capacity is zero.

================================  ========  ========  ========  ========
Figure                            Run 07    Rank      Scan      West
                                            spread    ports     strip
================================  ========  ========  ========  ========
Placed WNS at SS, ideal clocks    +11.3 ps  +12.9 ps            +24.3 ps
Setup WNS at SS after the tree    +1.4 ps   +0.7 ps   +7.0 ps   +0.6 ps
Hold WNS at FF after the tree     +2.0 ps   +2.0 ps   +2.0 ps   +2.0 ps
Hold buffers                      5,429     1,811     1,781     1,658
Hold-buffer share of cell area    10.46%    5.09%     5.20%     4.83%
Overflow, one iteration           58,532    17,241    10,806    4,199
================================  ========  ========  ========  ========

Hold buffers
------------

Hold repair after the tree and after global routing may now use the HB delay
cells, which the platform bars with its other fractional sizes. At FF an
HB4xp67 gives 28.5 ps for 0.102 um2 and a BUFx2 11.0 ps for 0.073 um2. With
them and the spread placement the share fell from 10.46% to 5.09%, at the
same register latency (484 ps at FF). The two changes landed in one run, so
their parts are not measured apart.

The tap balance loop chased its moving goal past six rounds on the new
floorplan, since a tap pushed a few ps past the latest started another round
for all the others. The goal is now the latest tap's first figure.

Global route
------------

The global route stage, with the router's full 50 iterations, ended without
overflow after 11 of them, in 3 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1817352        485136           26.69%             0 /  0 /  0
    M5             1339769        215592           16.09%             0 /  0 /  0
    M7              608911         23383            3.84%             0 /  0 /  0
    Total          7455024       1462662           19.62%             0 /  0 /  0

After repair on the routed wires::

    wns SS 3.2 ps
    hold SS 10.7 ps
    hold FF -0.7 ps
    hold buffers 1745, 177.4 um2, 4.91% of 3610.8 um2 of cells

Two repeaters in row 0's stage were left at 197 and 187 ps of transition
against the 150 ps limit, and one hold path at FF at -0.7 ps. Both are
judged again on the extracted layout.

Detailed route
--------------

Detailed routing at 8 threads ended clean after 87 minutes, most of it in the
first two iterations, with a peak of 18.2 GB::

    [INFO DRT-0199]   Number of violations = 4215.    (iteration 0, 30 min)
    [INFO DRT-0199]   Number of violations = 511.     (iteration 1, 42 min)
    [INFO DRT-0199]   Number of violations = 206.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Routing violations: 0

The final stage first stopped in its timing report with ``STA-1652 ...
pin register_clock_delay_0:10 not found``: the clock stage names each of its
buffers after the net that the buffer drives, so a SPEF node of such a net
read as a pin of the instance. The final stage now renames those 98 nets
before it writes the database, netlist and SPEF.

Routed timing
-------------

On the extracted layout the top misses setup and hold, and nine pins exceed
the 150 ps transition limit, two of them on the clock trunks::

    func: wns SS -30.9 ps, tns SS -234.1 ps, hold SS -34.5 ps, hold FF -51.2 ps
    shift: wns SS 115.9 ps, hold SS -74.9 ps, hold FF -62.9 ps
    g_row[0].u_row_stage/wire15167/A      150.00  194.63  -44.63 (VIOLATED)
    lane_clock_high/A                     150.00  174.71  -24.71 (VIOLATED)
    register_clock_low/A                  150.00  172.69  -22.69 (VIOLATED)

The cause is the clock network. The clock stage balanced its taps, the lane
pins and the lanes' lead on wire estimates at M5's resistance, and the
routed trunks differ from that estimate by tens of ps on each 150 um
segment. On the extracted layout the top's registers spread from 456 to 527
ps at FF (681 to 809 ps at SS), against taps within 10 ps at the estimate,
and the lane pins lead the mean register arrival by 113 to 138 ps at FF,
against the lane's 168 ps of insertion. The hold misses at FF sit on the
paths into the lanes' input pins, and the setup misses on the lanes' read
data to the row stages. The next clock stage shortens the trunks'
unbuffered segments and balances on global-route parasitics, or balances
again on the routed layout as an ECO.

Arrivals at the trunk buffers' outputs at FF, from the clock stage's
estimate (M5 wire resistance, placement parasitics) and from the extracted
layout, show where the balance went::

    buffer                       estimate  extracted
    register_clock_middle         195.6      193.6
    register_clock_low            252.9      278.5
    register_clock_row_0          285.3      320.8
    register_clock_row_3          285.9      296.5
    register_clock_tap_west_0     409.6      444.3
    register_clock_tap_west_3     404.4      393.4
    lane_clock_low                196.0      226.8
    lane_clock_leaf_0             320.9      372.8
    lane_clock_leaf_7             317.9      347.4

The branches to rows 0 and 1 came out 25 to 35 ps slower than the estimate
and those to rows 2 and 3 about 10 ps slower or faster, and the lane leaves
26 to 52 ps slower, while the registers' mean moved by 4 ps. So the lanes'
lead shrank by 30 to 50 ps, which is the hold miss at their input pins.

Flat timing of both levels (``make flat-timing``, each lane copy with its
own SPEF) agrees: func SS setup -38.7 ps, func FF hold -55.9 ps, shift SS
setup +115.9 ps, shift FF hold -68.0 ps. The scan shift simulation of the
routed top passes on all 68 chains, and fails on a broken lane chain alone,
as it must.

Whole sign-off run
------------------

The whole run on ``signoff/dfe_top.toml`` (``-j 8``) confirms the routed
misses: setup -30.9 ps at SS on 22 endpoints, hold -51.2 ps at FF on 944
endpoints in func mode and -62.9 ps at FF in shift mode, where the chain
ports feed the lanes' chain pins. The flow repairs hold in func mode only, so
those shift paths were never repaired. Nine pins exceed 150 ps of
transition. Bench, coverage, mutants, gate simulation, equivalence, RTL
match, structure, placement, grid, routing, antennas, LVS, power and macros
pass, and their pending rows are removed.

The crossings check found 65 unlisted crossings in func mode: the chain
ports into the lanes' chain pins and the reg_clk chain's last flop into
``scan_out[3]``. The func SDC leaves the chain ports unconstrained, so they
count as asynchronous there. Both are now listed, with their reasons, and
not yet judged by a run.

The IR analysis of VDD reads a 28.5% drop at worst (0.500 V), and 617,342
of 1,597,617 nodes drop more than 2%. They lie along the horizontal channel
between rows 1 and 2 and along the west strip::

    Worstcase IR drop: 2.00e-01 V
    Percentage drop  : 28.51 %
    (175, 276) 9575 nodes over 2% in a 25 x 12 um bin

The ir check then reported both rails::

    fail drop/VDD: 28.508 % (at most 2), 200 mV at wire7046 (75.33, 288.09)
    fail drop/VSS: 30.253 % (at most 2), 212 mV at clkbuf_leaf_8_register_clock_tap_west_3 (14.04, 528.12)

So the top's grid does not feed its strips and channels from the bumps
(``make targets``: lane plus top 29.20% on VDD and 30.96% on VSS). A
count of the M6-to-M7 landing vias in the grid stage's database shows why:
the channel between rows 1 and 2 has no VDD strap on M8 and no VDD landing
(the grid script drops a channel strap that falls too near a lane row's
strap), and the whole west strip has 165 VDD and 66 VSS landings, since M8
over a lane row follows the lanes' pins and rarely meets the strip's own M6
straps. The grid needs M6 under each M8 strap in the strips and a strap of
each net in every channel; that changes the grid stage, so the top is
placed and routed again.

The run ended after 109 minutes::

    fail port_skew/func/SS/core_clk: 0.052748 ns (at most 0.04445), g_lane[1].u_west/lane_desc_data[25]$_DFF_P_/CLK at 0.7444, mean 0.6917; 139 of 1744 port registers over
    fail slew/func/TT: 63.671 ps (at most 60), u_reg_block/access_write$_DFF_P_/CLK; 3 of 3052 pins over
    fail crossings/func: core_clk to reg_clk: no bound on the paths to u_reg_port/request$_SDFFE_PN0P_/SI
    note: the deck ran on 385 of the die's 1925 windows; --seed draws others
    SIGNOFF FAIL dfe_top (not signed off): 8 passed; ... open: crossings, ir, slack, clocks, electrical, record

The unbounded crossing is the reg_clk chain's input: the func SDC delays
every chain port against core_clk, while chain 3 starts at a reg_clk flop.
DRC passes on the 385 windows that the deck drew. Most checks listed as
failed failed only because their pending rows, written before the top was
routed, had nothing left under them; those rows are removed.

Unchecked
---------

The top's B0 ECO, ``make signoff`` from a clean checkout, and the record row
of the top.
