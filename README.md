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

*The routed engine top, 347 x 544 um, with its eight lanes (run 15).*

The design is **not signed off**. The lane partition passes its whole
sign-off run, and so does its B0 ECO (runs 06 and 09, rebuilt with the same
figures in run 11; the lane was rebuilt again in run 15 with the same
figures). The engine top's last whole sign-off run (run 13) gives SIGNOFF
OPEN with 25 checks passed, DRC and LVS among them. It misses setup by
28.4 ps at SS on 5 endpoints, hold by 0.15 ps at FF, the port-register skew
by 2.4 ps on 2 registers, and has 44 pins over the 150 ps transition limit.
Run 15 rebuilt both levels on a new machine and added a last repair stage on
the repaired route's own extracted wires. Its final database reads -7.6 ps
of setup at SS on 3 endpoints (TNS -12.7 ps), +4.3 ps of hold at FF and no
pin over 150 ps in the flow's extracted timing. Its whole sign-off run
passes 25 checks, electrical and the port-register skew among them, and
leaves setup at -7.6 ps, one clock pin at 60.011 ps of slew at TT (against
60), IR (a `tool:` row) and the record open. The top's B0 ECO stopped on run 12 at 4.18% of its cells,
over the 4% it may disturb. What is open is listed below and in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 06, 6e919e7; rebuilt, same figures, 11 |
| Core clock at SS, lane setup slack | 889 ps, >= 0 | +53.7 ps routed, SS | 06, 071c0e7 |
| Lane hold slack | >= 0 with 5 ps uncertainty | +2.8 ps, FF | 06, 071c0e7 |
| Lane SRAM clock lead | at least 45 ps at FF | 71.7 ps FF, 128.5 ps SS | 06, 071c0e7 |
| Top setup slack | >= 0 | whole run 13: -28.4 ps SS func (TNS -48.5 ps, 5 endpoints); run 15 final, flow's extracted timing: -7.6 ps SS (TNS -12.7 ps, 3 endpoints) (open) | 13, aacb76b; 15 |
| Top hold slack | >= 0 with 5 ps uncertainty | whole run 13: -0.15 ps FF in func and shift; run 15 final, flow's extracted timing: +4.3 ps FF func (open) | 13, aacb76b; 15 |
| Lane clock pins ahead of top registers | lane insertion, 255 ps at SS and 168 ps at FF | run 13 after the fix stage: taps 830.2 to 906.7 ps and lane pins 572.3 to 619.1 ps, lead 287.5 ps at SS; taps 544.2 to 581.4 ps and lane pins 360.1 to 408.2 ps, lead 173.2 ps at FF; whole run 13 port skew 46.8 ps at SS against 44.45 (open) | 13, aacb76b |
| Throughput | 8.99 lookups/ns at eight lanes | 8.9989 lookups/ns | bench workload, 61738ce |
| Accept to result | 8 cycles fixed, 9 at most | 8, asserted on every result | every bench run, 61738ce |
| Lane cells | about 20,000 (estimate) | 6,108 synthesized, 7,512 routed | 06 |
| Top cells of its own | about 14,000 (estimate) | 7,943 synthesized, 21,028 placed | 08 |
| LANES | 6 to 8, nearest 174,000 cells | 8 | 00 |
| Partition utilization | 52% | 53.5% routed | 06 |
| Engine outline | near 1.6:1 | 347.2 x 543.8 um, 1.566 | 08, 54a80d9 |
| Plain channels | at most 12 um | 11.99 and 11.89 um | 00 |
| SLVT share | at most 32% of cells | lane 16.8% routed, top 22.9% placed | 06, 08 |
| Max data transition | 150 ps (A0) | lane electrical check passes; top whole run 13: 44 pins over at SS, worst 218.6 ps; run 15 final, flow's report: none over (open until signed off) | 06; 13; 15 |
| Lane static IR drop | 1.0% per rail | 0.70% VDD, 0.70% VSS | 06, 071c0e7 |
| Top static IR drop | 2.0% per rail | project's own solver: VDD 0.88% at the lanes and 0.78% at the top's cells, VSS 1.19% and 1.45%; signoff's check reads VDD 4.39% and VSS 2.76% at the lanes' single nodes (open as a `tool:` row) | 12, 13 |
| Hold buffers | at most 10% of cell area after B0 | lane 1.68% (A0); top 8.06% (A0, run 13 final, 3,231 cells) | 06, 13 |
| Mutants | 26 of 30, 14 of 20 in control | lane 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | 61738ce |
| Coverage | 90% lines and branches | lane 99.1% and 98.65%, top 98.3% and 98.1% | 61738ce |
| Top routing | no overflow, no violations | global route 0 overflow, detailed route 0 violations, fix stage route 0 violations, 0 antenna violations | 11, 184e197; 12 |
| Top sign-off | SIGNOFF PASS | 25 checks pass, DRC, LVS, electrical and port skew among them; slack (setup -7.6 ps), clocks (one pin at 60.011 ps TT), IR (tool row) and record open | 15 |
| B0 hold and transition | 10 ps, 100 ps | lane SIGNOFF PASS: hold +5.0 ps FF, worst data transition 98.9 ps, 3.80% of cells touched; top ECO stopped at 4.18% of cells (open) | 09; 12 |

## What is closed and what is open

Closed:

- Specification, interface document, design review table, Python reference
  model and the generated lookup cases.
- RTL freeze at commit bdc04c7. The whole sign-off runs of both levels
  called for no RTL change, and coverage stands at 99.1% of lines and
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
- The project's own checks, each seen to fail on a bad input: the scan
  shift simulation, the four-state reset check, flat timing across both
  levels and the targets that signoff does not measure.

Open (each with its figure in `signoff/pending`):

- Functional fault found by a sweep outside the bench, not yet fixed: a
  core reset that falls in the cycle before `desc_ready` drops for the slot
  of a segment, group/DF or alias write zeroes the row of the last table
  read in every lane, since the lanes' reset is three registers behind the
  top's and the root clears the slot and the staging row first. The
  interface keeps table contents through a core reset. The bench's core
  reset during a write tests only an EVI write, one cycle later. Mutant 17
  (the reset value of the command slot) shows only in this case. Mutants
  97 and 103 (lane table port) change nothing that the engine's ports can
  see, and 103 would need a bench of the lane alone.
- The routed top misses timing in its whole sign-off run (run 13): setup
  -28.4 ps at SS on 5 writes from the south strip to row 3's stage (TNS
  -48.5 ps), hold -0.15 ps at FF in both modes, port skew 46.8 ps at SS
  against 44.45 ps on 2 of 1,744 port registers, and 44 pins over the
  150 ps transition limit (worst 218.6 ps) on nets that the repair stage
  buffered while it timed them without wire. The last repair stage
  (run 14) repairs on the repaired route's extracted wires with an estimate
  for each net it changes. On run 13's route it read +5.7 ps of setup and
  no hold miss on that view. Its route has not been extracted or signed off,
  and the port skew is not addressed yet. Flat timing across both levels
  was last run on run 12 (-45.2 ps of setup, -39.2 ps of hold).
- The fix stage repairs on placement estimates after its clock edits,
  because the resizer either timed its new nets without wire on the SPEF
  or stopped (EST-0104) with estimates ahead of it. Its repair did not hold
  on the extracted wires in run 12 or in run 13, which is why the repair
  stage on the fixed route's own wires follows it.
- Static IR drop of the top: signoff's check in the whole run 12 reads
  VDD 4.39% and VSS 2.76% against 2%, all of it at the lanes' own nodes.
  The check draws each lane's 57.65 mW at one node tied to the middle of
  its 21 M6 supply stripes, so the current enters the top's grid through
  one column of vias out of about 75; the top's own cells drop at most
  1.8% and 0.8%. This stands in `signoff/pending` as a fault of the check
  for a hardened block (a `tool:` row), and signoff 1.6d reads the same. The
  project's own solver run stands in for it (`scripts/lane_feed_ir.py`,
  part of `make targets`): it puts a sink on each of the 760 to 847
  landings of the top's grid on a lane's stripes, each drawing an even
  share of the lane's 57.65 mW, and feeds the grid at the bump points. On
  run 12's top it reads VDD 0.88% at the lanes and 0.78% at the top's
  cells, and VSS 1.19% and 1.45%, within the top's 2% share. Its top cells
  run at the solver's default activity, not the workload's.
- The top's B0 ECO (`make dfe_top-b0`, `signoff/dfe_top-b0.toml`) was
  tried on run 12's database: it found 1,020 pins over 100 ps and 198 hold
  endpoints short, and its repair came to 4.18% of the top's cells, over
  the 4% limit, so it stopped. The lane's (`make dfe_lane-b0`) touches
  3.80% of the lane's cells, and its whole run on `signoff/dfe_lane-b0.toml`
  ends SIGNOFF PASS (run 09).
- Mutant 103 of the lane's draw and 17 and 97 of the top's draw survive.
  Each was run against all eleven bench runs with the same activity at the
  ports as the unchanged RTL, and the bars pass.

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

## Tools

The flow needs the tools of the machine image: OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. Sign-off is the installed `signoff`
command, which the project needs and does not contain.

## Tests

`make test` is the test command, and `.ci/run` calls it. It runs the model's
self-test and the check of the generated cases, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the lane's flow through
global placement with its floorplan check (and that check failing, as it
must, on a copy with a turned macro), the four-state reset check in Icarus
(and its planted fault), and `signoff run --early` on both levels. On a clean
checkout with 4 threads it took 16 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each, then the project's own checks (`make scan-shift`,
`make flat-timing`, `make targets`, `make xcheck`), each with its failing
case. It stops at the first level that fails. It has not been run whole,
because the top does not yet pass its own run. The top's flow now routes
four times (the route, the fix stage and two repair stages on extracted
wires), each about 80 minutes at 8 threads (runs 13 and 14), so from run 15
on it runs at 12 threads. `make dfe_lane-signoff` builds and signs
off the lane alone: about 40 minutes of flow and 20 minutes of sign-off at
4 to 8 threads (run 06).
