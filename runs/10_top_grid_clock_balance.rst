Top grid in the strips and clock balance on routed wires
========================================================

Run 08 left the top with 28.5% of IR drop on VDD and 30.3% on VSS, and with
its clock trunks off balance on the extracted layout. This run changes the
grid and adds a balance stage after global routing. It was taken to global
route and judged there; detailed routing and sign-off follow.

Grid
----

- The channel straps on M8 now go first. A channel's M6 strap near the
  channel's edge gets its M8 strap moved into the channel, as long as the two
  overlap by 200 nm. Lane rows' straps that would come within 2.6 um of a
  channel's are dropped instead. Before, the channel between rows 1 and 2
  had no VDD strap on M8.
- Each lane row's M8 strap gets an M6 bar of its net across every gap
  between lanes and core edges in its row, joined to the M5 straps below, so
  the landings between M6 and M8 find it. A bar shifts within its strap, or
  is left out, where it would come within 200 nm of the other net's M6.

Counted in the grid stage's database::

    M6 bars under lane rows' straps: 246, joined to M5 by 656 vias
    M7 landings: 17677                       (run 08: 15130)

    landings                      run 08      run 10
    west strip, VDD                  165         649
    west strip, VSS                   66         539
    channel rows 1-2, VDD              0         354
    channel rows 1-2, VSS            177         177

The grid takes 4.7% more of M6's routing resource (832,343 against 873,091
in the router's count), and global routing still ends without overflow. The
clock stage's figures came out the same as in run 08 (+0.6 ps at SS, 1,658
hold buffers). The IR drop itself needs the routed top and is not yet
measured.

Clock balance on routed wires
-----------------------------

A new stage after the clock tree routes the design globally and balances the
taps, the lane pins and the lanes' lead again on the global route's
parasitics, with the same delay buffers and goals as the clock stage::

    clock balance 1: taps 483.8 to 527.2, lane pins 324.0 to 355.6, lead 168.1 against 167.6 ps at FF
    clock balance 2: taps 504.7 to 533.7, lane pins 345.1 to 366.7, lead 170.4 against 167.6 ps at FF
    clock balance 3: taps 523.4 to 533.7, lane pins 351.9 to 370.4, lead 170.5 against 167.6 ps at FF
    clock balance on routed wires: 35 delay buffers

On the global route's wires the taps already spread over 43 ps at FF, as
the extracted layout of run 08 showed (456 to 527 ps), so these parasitics
see what the clock stage's estimate missed. Repair in the same session then
stopped with ``EST-0104 inconsistent parasitics state``, even after a whole
new global route, so the global-route stage now starts from the balance
stage's database in a session of its own.

The global-route stage then ended without overflow, and after repair::

    wns SS -15.6 ps
    tns SS -34.4 ps
    hold SS 10.6 ps
    hold FF -1.0 ps
    hold buffers 2080, 210.8 um2, 5.77% of 3651.8 um2 of cells

Three repeater inputs are left over 150 ps (worst 196.7 ps). The worst setup
path is an east lane's read data to its row stage in the west strip
(``g_lane[1].u_lane/tbl_rdata[19]`` through 14 repeaters along the south
strip), which starts 367 ps after the lane's clock pin; with the lanes'
clock now earlier relative to the top's registers, that path has less time
than in run 08 at the same stage (+3.2 ps).

Unchecked
---------

Detailed routing, extraction, the IR drop with the new grid, the whole
sign-off run and flat timing of this run. Whether the global route's
parasitics match the extracted ones closely enough is only known after
extraction. The reg_clk chain's ports are still delayed against core_clk in
the func SDC, and shift-mode hold into the lanes' chain pins is still not
repaired by the flow.
