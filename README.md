# chesterlite-dfe

chesterlite-dfe is the EVPN-MPLS split-horizon and designated-forwarder engine
of one ingress pipeline of a provider-edge router ASIC, built in ASAP7 at
1.125 GHz. Each of its eight lanes takes one descriptor per cycle and returns
one result exactly 8 cycles later: a local flood mask with split horizon and
designated-forwarder filtering for traffic from the core, or one pseudowire of
a multihomed remote segment for traffic from the access side. Software fills
the tables through a 32-bit register port on its own clock. The lane
(`dfe_lane`, nine SRAMs) is hardened once and placed eight times in the engine
top (`dfe_top`).

![Routed engine top: eight lanes in two columns, the strips and channels between them](runs/img/dfe_top_route.png)

*The routed engine top, 347 x 544 um, with its eight lanes (run 18).*

The design is **not signed off**. The lane partition passes its whole
sign-off run, and so does its B0 ECO (runs 06 and 09, rebuilt with the same
figures in runs 11, 15, 16 and 18). Run 18 rebuilt the top from its
placement repair on, through `make -j3 signoff`, with repeater sides chosen
without scan inputs and slow clock leaves split by reach. The top's whole
run meets setup at every corner (+5.4 ps at SS) and every clock-pin slew
limit, and misses hold by 2.25 ps at FF on one endpoint. It ended SIGNOFF
FAIL with 26 checks passed, because the pending row for the clock check
no longer covered anything, and `make signoff` stopped there. IR (a
`tool:` row), hold and the record stay open. What is open is listed below
and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 06, 6e919e7; rebuilt, same figures, 11, 15 and 16 |
| Core clock at SS, lane setup slack | 889 ps, >= 0 | +53.7 ps routed, SS | 06, 071c0e7 |
| Lane hold slack | >= 0 with 5 ps uncertainty | +2.8 ps, FF | 06, 071c0e7 |
| Lane SRAM clock lead | at least 45 ps at FF | 71.7 ps FF, 128.5 ps SS | 06, 071c0e7 |
| Top setup slack | >= 0 | whole run 18: met at every corner, +5.4 ps SS func, +678.8 ps SS shift | 18, 952d0c8 |
| Top hold slack | >= 0 with 5 ps uncertainty | whole run 18: -2.25 ps at FF on 1 endpoint in func and shift (lane 0's `tbl_rdata[0]` to row 0's stage, open); +19.3 ps SS, +12.0 ps TT | 18, 952d0c8 |
| Lane clock pins ahead of top registers | lane insertion, 255 ps at SS and 168 ps at FF | run 18 after the fix stage: lead 269.2 ps at SS and 141.7 ps at FF; whole run 18 port skew passes | 18, 952d0c8 |
| Throughput | 8.99 lookups/ns at eight lanes | 8.9989 lookups/ns | bench workload, 61738ce |
| Accept to result | 8 cycles fixed, 9 at most | 8, asserted on every result | every bench run, 61738ce |
| Lane cells | about 20,000 (estimate) | 6,108 synthesized, 7,512 routed | 06 |
| Top cells of its own | about 14,000 (estimate) | 8,537 synthesized, 21,374 placed, 28,948 routed with taps | 17, 665f9dd |
| LANES | 6 to 8, nearest 174,000 cells | 8 | 00 |
| Partition utilization | 52% | 53.5% routed | 06 |
| Engine outline | near 1.6:1 | 347.2 x 543.8 um, 1.566 | 08, 54a80d9 |
| Plain channels | at most 12 um | 11.99 and 11.89 um | 00 |
| SLVT share | at most 32% of cells | lane 16.8%, top 21.0%, engine 18.1% routed (`make targets`); B0: top 20.9%, engine 17.9% | 17, 665f9dd |
| Max data transition | 150 ps (A0) | lane and top electrical checks pass (whole runs 16 and 17) | 17, 665f9dd |
| Lane static IR drop | 1.0% per rail | 0.70% VDD, 0.70% VSS | 06, 071c0e7 |
| Top static IR drop | 2.0% per rail | project's own solver: VDD 0.88% at the lanes and 0.89% at the top's cells, VSS 1.19% and 1.44%; lane plus top 1.58% and 2.15%; signoff's check reads VDD 4.395% and VSS 2.76% at the lanes' single nodes (open as a `tool:` row) | 17, 665f9dd |
| Hold buffers | at most 10% of cell area after B0 | `make targets` on A0: lane 1.68%, top 8.92% (3,722 `holdN` cells); the same script on the B0 databases, run by hand: lane 4.09%, top 9.07% (3,796 cells) | 17, b153c27 |
| Mutants | 26 of 30, 14 of 20 in control | lane 30 of 30 and 19 of 20 (run 16's lane sign-off); top 30 of 30 and 19 of 20 (whole run 17) | lane 16; top 17 |
| Coverage | 90% lines and branches | lane 99.1% and 98.65%, top 98.3% and 98.1% (whole run 17) | lane 16; top 17 |
| Top routing | no overflow, no violations | run 18: global route 0 overflow; detailed route, fix, repair and last repair routes 0 violations (the last repair's first, incremental route stopped at 313) | 18, 952d0c8 |
| Top sign-off | SIGNOFF PASS | whole run 18: SIGNOFF FAIL with 26 checks passed, DRC, LVS, electrical, clocks (every clock-pin slew within 60 ps) and port skew among them; failed on the clocks pending row that no longer covered anything (now removed); slack (hold -2.25 ps on 1 endpoint), IR (tool row) and record open | 18, 952d0c8 |
| B0 hold and transition | 10 ps, 100 ps | lane SIGNOFF PASS: hold +5.0 ps FF, worst data transition 98.9 ps, 3.80% of cells touched; top ECO on run 17 touches 0.51% of its cells and routes clean; its whole run: hold met, 4 pins over 100 ps (worst 105.6 ps), A0's setup (-0.092 ps) and clock-pin misses (open) | 09; 17, b153c27 |

## What is closed and what is open

Closed:

- Specification, interface document, design review table, Python reference
  model and the generated lookup cases.
- RTL freeze at commit bdc04c7. One change followed it, at commit
  e87d638, for a failing test (the core reset during a table write, below)
  and run 15's setup report. Otherwise the whole sign-off runs called for no
  RTL change, and coverage stands at 99.1% of lines and
  98.65% of branches in the lane and 98.3% and 98.1% in the top. From freeze
  on, an RTL change needs a reason from a report, a review finding or a
  failing test, given in its commit.
- RTL of both levels at full size, and the self-checking testbench with
  eleven runs, which pass on RTL and on the netlists.
- The lane from synthesis to GDS and its views for the top. Its whole
  sign-off run on `signoff/dfe_lane.toml` ends SIGNOFF PASS (run 06).
- The engine top from synthesis to GDS: placement in its strips, its four
  scan chains, its clock trees, global routing without overflow and detailed
  routing without violations (runs 08 and 12). Its whole run 12 passes
  bench, coverage, mutants, gate simulation, equivalence, structure,
  placement, grid, macros, routing, parasitics, power, constraints, DRC
  (385 of 1,925 windows) and LVS.
- The scan shift simulation passes on all 68 chains of the routed top, and
  on the lane's eight.
- A core reset that fell in the cycle before `desc_ready` dropped for a
  segment, group/DF or alias write zeroed the last-read row in every lane,
  because the root cleared the write slot, command and staging registers
  three cycles before the lanes' reset arrived. The root now keeps its own
  copy of a write's table, row and data and clears the slot with the lane
  reset (run 16). The bench's `write_reset` run sweeps the reset over 21
  positions against writes of the EVI and every E4 table. On the old RTL it
  failed at one position for all three E4 tables, and it passes on the new
  one. The changed RTL moved the top's mutant draw, and the old survivor
  17 (the slot's reset value) is no longer drawn.
- The project's own checks, each seen to fail on a bad input: the scan
  shift simulation, the four-state reset check, flat timing across both
  levels, the targets that signoff does not measure, and the credit load
  proof behind the top's only multicycle path. On run 17 the scan shift
  passes on all 68 top chains and the lane's eight, and every target
  passes, the hold buffers at 8.92% of the top's cell area (run 16:
  10.33%).

Open (each with its figure in `signoff/pending`):

- The routed top misses hold by 2.25 ps at FF on one endpoint in its
  whole sign-off run (run 18): lane 0's read-back bit `tbl_rdata[0]` to
  row 0's stage register, in func and shift. The last repair met hold with
  5 ps of margin on placement estimates, and the full reroute after it took
  this path to -2.2 ps in the flow's final view. Setup is met at every
  corner, and no clock pin is over 60 ps at TT. Run 17's setup miss and
  clock-pin slew are gone with the shorter clock (repeater sides without
  scan inputs) and the split of slow leaves by reach (run 18's record).
- Flat timing (`make flat-timing`) has not been run on run 18's top. On
  run 17 it read setup -9.8 ps at SS on a broadcast path from row 1's stage
  to lane 3, whose repeaters zigzagged between the channels north and south
  of row 1, which run 18's change of repeater sides addresses, and hold
  -2.6 ps at FF.
- Static IR drop of the top: signoff's check in the whole run 12 reads
  VDD 4.39% and VSS 2.76% against 2%, all of it at the lanes' own nodes.
  The check draws each lane's 57.65 mW at one node tied to the middle of
  its 21 M6 supply stripes, so the current enters the top's grid through
  one column of vias out of about 75; the top's own cells drop at most
  1.8% and 0.8%. This stands in `signoff/pending` as a fault of the check
  for a hardened block (a `tool:` row), and signoff 1.6d reads the same,
  also on runs 16, 17 and 18 (VDD 4.397%, VSS 2.763% on run 18). The
  project's own solver run stands in for it (`scripts/lane_feed_ir.py`,
  part of `make targets`): it puts a sink on each of the 760 to 847
  landings of the top's grid on a lane's stripes, each drawing an even
  share of the lane's 57.65 mW, and feeds the grid at the bump points. On
  run 16's top it reads VDD 0.88% at the lanes and 0.89% at the top's
  cells, and VSS 1.19% and 1.50%, within the top's 2% share. Its top cells
  run at the solver's default activity, not the workload's.
- The top's B0 ECO on run 18's database changed 99 of its 28,983 cells
  (0.34%), split 48 slow nets and routed 179 nets clean. Its whole B0 run
  has not been made on run 18, and the B0 rows in `signoff/pending` still
  carry run 17's figures.
- The top's B0 ECO (`make dfe_top-b0-eco`) on run 17's database found 54
  pins over 100 ps and 12 hold endpoints short. It split 46 slow wires,
  changed 148 of its 28,948 cells (0.51%, against 4%) and routed clean,
  with hold at +0.7 ps at FF in the flow's view. Its whole B0 run meets
  hold with 10 ps of uncertainty and carries A0's setup miss (-0.092 ps)
  and clock-pin slew, and 4 pins read over 100 ps at SS (worst 105.6 ps;
  run 16: 10 pins, worst 127.9 ps, sized by the ECO's repair on placement
  estimates, which the wire split before repair now avoids for most). It
  ends SIGNOFF FAIL with 26 checks passed, since the B0 revision's rows in
  `signoff/pending` were written after it started. The lane's (`make dfe_lane-b0`) touches
  3.80% of the lane's cells, and its whole run on `signoff/dfe_lane-b0.toml`
  ends SIGNOFF PASS (runs 09 and 16).
- Mutant 103 of the lane's draw and 97 of the top's draw survive, and no
  test at the engine's ports can kill them. Both are in the lane table
  port. Mutant 103 holds `other_read` at 0, which only a read naming the
  control register or no table can raise. The register block refuses such a
  read with `bad_command` before it reaches a lane, and a write's code
  leaves the shared bus before the next read can start. Mutant 97 loads
  `read_word` on every cycle, and the word on the lane's input changes only
  when a read starts, which waits until the previous read's word is back at
  the root. A scratch proof outside the repository (sby, abc pdr, the
  register block, command root, row registers and all eight table ports,
  with every bench input free) held both facts from cycle 15 after reset,
  and failed, as it must, when applied to the table field, which a write
  does move. It is not one of the project's checks. So `other_read` and the
  load condition on `read_word` are logic that the engine never exercises.
  They stay, since the RTL is frozen and the lane's own ports accept any
  `tbl_sel`, and they are listed here as a weakness.

Figures for the SRAM paths and the SRAM power rest on the macros'
typical-only views with a 10% derate and on the specification's power per
macro, so they are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking top-level testbench and the SRAM models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated lookup cases (tables, descriptors, expected results) |
| `flow/` | synthesis settings, constraints by mode, and the Tcl stages per level |
| `signoff/` | sign-off configuration per level, the specification's limits, open items |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks and the layout picture |
| `formal/` | the proof behind the top's multicycle path |

## Tools

The flow needs the tools of the machine image: OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, SymbiYosys with Yices, KLayout and Python 3. Sign-off is the installed `signoff`
command, which the project needs and does not contain.

## Tests

`make test` is the test command, and `.ci/run` calls it. It runs the model's
self-test and the check of the generated cases, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the lane's flow through
global placement with its floorplan check (and that check failing, as it
must, on a copy with a turned macro), the four-state reset check in Icarus
(and its planted fault), the credit load proof behind the top's multicycle
path (`make formal`, and the proof failing on a broken RTL copy), and
`signoff run --early` on both levels. On a clean
checkout with 3 threads and an empty HOME it took 14 minutes (commit
86ec1a0).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each, then the project's own checks (`make scan-shift`,
`make flat-timing`, `make targets`, `make xcheck`, `make formal`), each with its failing
case. It stops at the first level that fails. `make -j3 signoff` was run
once in the kept build folder at commit 952d0c8 (run 18), not from a clean
checkout: the lane's stages were unchanged and skipped, and the top was
rebuilt from its placement repair on. The lane's two whole runs passed, the
top's failed (above), and the command stopped there, so the top's B0 run
and the project's own checks did not run in it. The top's flow now routes
four times (the route, the fix stage and two repair stages on extracted
wires), so it runs at 12 threads. In run 16 the top took about 3 hours
from synthesis to GDS (22 to 28 minutes for each of the four routes, and a
first repair-stage route that failed), and its whole sign-off run about 45
minutes. `make dfe_lane-signoff` builds and signs off the lane alone: 32
minutes of flow and 10 minutes of sign-off at 4 threads (run 16).
