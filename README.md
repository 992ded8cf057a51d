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

*The routed engine top, 347 x 544 um, with its eight lanes (run 22).*

The design is **not signed off**. Run 22 adds a trim to the top's routed
database: it evens the port registers' clocks, takes out the hold buffers
that the B0 margin does not need, and gives the lane inputs a setup margin
for the derate that the lane's views lack. The lane passes its whole
sign-off run, and so does its B0 ECO (SIGNOFF PASS with 28 and 29 checks).
The top's whole A0 run now passes port skew and hold, and misses setup by
7.6 ps at SS on one port path, with IR open on its `tool:` row and the
record waiting for a passing run. Its B0 revision passes setup and hold
in its whole run and stays open on one clock leaf input at 112.7 ps
against 100 ps. Flat timing across both levels meets hold in both
revisions and misses setup by 7.6 ps (A0, the same port path) and 2.2 ps
(B0, row 0's broadcast into lane 1). The top's hold buffers take 10.49%
of its cell area at A0 and 10.76% after B0, against 10%. What is open is
listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 06, 6e919e7; rebuilt from an empty build with the same figures in runs 19, 20 and 21 (8dc383a), and again on the current bench in run 22 |
| Core clock at SS, lane setup slack | 889 ps, >= 0 | +53.7 ps routed, SS | 06, 071c0e7 |
| Lane hold slack | >= 0 with 5 ps uncertainty | +2.8 ps, FF | 06, 071c0e7 |
| Lane SRAM clock lead | at least 45 ps at FF | 71.7 ps FF, 128.5 ps SS | 06, 071c0e7 |
| Top setup slack | >= 0 | whole run 22: -7.6 ps at SS in func on 1 of 8,494 endpoints (`desc_valid[5]` into lane 5's credit counter; the flow's view read -0.8 ps); shift met (+664.1 ps) | 22, fad0874 |
| Top hold slack | >= 0 with 5 ps uncertainty | whole run 22: met, +4.5 ps FF and +9.6 ps SS, in func and shift | 22, fad0874 |
| Lane clock pins ahead of top registers | lane registers within 44.5 ps of the top's mean | `make targets` (run 22): worst -130.3 ps at SS and -70.9 ps at FF, at lane 0 | 22, fad0874 |
| Throughput | 8.99 lookups/ns at eight lanes | 8.9989 lookups/ns | bench workload, 61738ce |
| Accept to result | 8 cycles fixed, 9 at most | 8, asserted on every result | every bench run, 61738ce |
| Lane cells | about 20,000 (estimate) | 6,108 synthesized, 7,512 routed | 06 |
| Top cells of its own | about 14,000 (estimate) | 8,878 synthesized (run 21) | 21, e29557f |
| LANES | 6 to 8, nearest 174,000 cells | 8 | 00 |
| Partition utilization | 52% | 53.5% routed | 06 |
| Engine outline | near 1.6:1 | 347.2 x 543.8 um, 1.566 | 08, 54a80d9 |
| Plain channels | at most 12 um | 11.99 and 11.89 um | 00 |
| SLVT share | at most 32% of cells | lane 16.8%, top 21.1%, engine 18.2% routed (A0 part of `make targets`, run 22) | 22, fad0874 |
| Max data transition | 150 ps (A0) | lane and top electrical checks pass (whole runs 22) | 22, fad0874 |
| Lane static IR drop | 1.0% per rail | 0.70% VDD, 0.70% VSS | 06, 071c0e7 |
| Top static IR drop | 2.0% per rail | project's own solver (run 22): VDD 0.88% at the lanes and 0.81% at the top's cells, VSS 1.19% and 1.51%; lane plus top 1.57% and 2.22%; signoff's check reads VDD 4.40% and VSS 2.77% at the lanes' single nodes (open as a `tool:` row) | 22, fad0874 |
| Hold buffers | at most 10% of cell area after B0 | `make targets` (run 22): A0 lane 1.68%, top 10.49% (4,517 `holdN` cells); B0 lane 4.09%, top 10.76% (4,652 cells, over); run 21 A0: top 12.03% | 22, fad0874 |
| Mutants | 26 of 30, 14 of 20 in control | lane 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20 (whole runs 22) | 22 |
| Coverage | 90% lines and branches | lane 99.1% and 98.65%, top 98.6% and 98.2% (whole runs 22) | 22 |
| Top routing | no overflow, no violations | run 22: every detailed route 0 violations, DRC 0 in the whole run; both B0 passes routed clean | 22, fad0874 |
| Top sign-off | SIGNOFF PASS | whole run 22: SIGNOFF FAIL with 26 checks passed; slack (-7.6 ps) and the record open, IR open as a `tool:` row, clocks failed only on a stale `signoff/pending` row (port skew 30.0 ps against 44.45 ps passes) | 22, fad0874 |
| B0 hold and transition | 10 ps, 100 ps | lane SIGNOFF PASS (runs 19 to 22): hold +5.0 ps FF; top ECO on run 22 touches 0.67% of its cells in two passes and routes clean; its whole run passes setup (+0.6 ps SS) and hold (+3.0 ps FF) and stays open on one clock leaf input at 112.7 ps | 22, fad0874 |

## What is closed and what is open

Closed:

- Specification, interface document, design review table, Python reference
  model and the generated lookup cases.
- RTL freeze at commit bdc04c7. Two changes followed it, each for failing
  tests: commit e87d638 (the core reset during a table write, below, and
  run 15's setup report) and commit e29557f (the register port across a
  core reset, below). Otherwise the whole sign-off runs called for no
  RTL change, and coverage stands at 99.1% of lines and
  98.65% of branches in the lane and 98.3% and 98.1% in the top. From freeze
  on, an RTL change needs a reason from a report, a review finding or a
  failing test, given in its commit.
- RTL of both levels at full size, and the self-checking testbench with
  twelve runs, which pass on RTL and on the netlists.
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
  proof behind the top's only multicycle path. On run 20 the scan shift
  passes on all 68 top chains and the lane's eight, the four-state reset
  check and the credit load proof pass, and every A0 target passes.
- The top's hold miss of run 18 (-2.25 ps at FF on lane 0's read-back
  bit). The hold stage on the last repair's final wires adds 2 hold
  buffers and routes their 4 nets, and run 19's whole run reads +2.0 ps.
- Make signoff from an empty build (run 20). It rebuilt both levels to
  GDS and the lane's B0, ran the lane's two whole runs (SIGNOFF PASS) and
  the top's (SIGNOFF OPEN on IR alone), and stopped when the top's B0
  first pass ended on a routing short. The own checks were run by hand
  from the same build.
- The register port across a core reset (run 21, commit e29557f). A
  request raised just before a core reset of one or two core cycles was
  taken by the port after the core domain had left reset, and the core
  performed it on the cleared registers (a COMMAND write zeroed a row in
  every lane). A read whose acknowledge was crossing when the reset took
  hold returned 0, because the reset cleared the read word. The port now
  counts its reg_clk edges, the core domain marks the last edge it saw in
  reset, and the port itself acknowledges a request raised at or before the
  mark, with a read word of 0. The read word has no reset. The bench's
  `core_reset` and `write_reset` runs carry 28 request cases and a 100-point
  read sweep that failed on the old RTL and pass on the new one.
- `scan_en` in the top's shift mode is timed as an input, like the chain
  ports, so its paths to every SE pin and to the lanes' pins are checked.
  Its short tree missed hold by 139.8 ps at SS, and three delay cells at
  the port now delay it (`5_11_last_eco`).
- The lane-input hold miss of run 20's flat timing (-0.9 ps at FF). The
  hold stage repairs the lane clock pins against 14 ps, and run 21's flat
  timing reads hold +1.0 ps at FF and +17.1 ps at SS.
- The top's port skew (run 22). Run 21 read row 1's west strip 48.8 ps
  early at SS against 44.45 ps. The trim puts a delay buffer ahead of each
  early clock leaf and sizes up the late ones, and the whole run 22 reads
  30.0 ps.
- Flat setup into the lanes (run 21: -10.9 ps at SS into lane 7). The
  lanes' views lack the early derate on the lane's own clock tree, so the
  trim and the B0 passes repair setup with 12 ps more uncertainty at the
  lane clock pins, and run 22's flat timing reads those paths at +10.6 ps.
- The port paths of flat timing. In the flat netlist the SDC's helper
  referred the port delays to a lane register, and run 19 read setup
  10.5 ps worse on four port paths. Flat timing now takes the register
  of the top's own session, and run 20 meets setup at +5.5 ps.

Open (each with its figure in `signoff/pending`):

- The top's whole run 22 ends SIGNOFF FAIL. Setup misses by 7.6 ps at SS
  on one port path, `desc_valid[5]` into lane 5's credit counter through
  two hold buffers. The flow's sessions of three corners refer the port
  delays to another register than sign-off's session at SS does, and read
  the path at -0.8 ps. Flat timing (run 22, the A0 sessions by hand) reads
  it as sign-off does, and meets every other setup path, those into the
  lanes at +10.6 ps; it meets hold at FF (+2.8 ps) and SS (+9.6 ps). The
  record fails because the register port change, the timed `scan_en` and
  the trim move the cell count, area and endpoints from run 20's row; it is
  recorded again once a whole run passes slack.
- The top's hold buffers take 10.49% of its cell area (4,517 cells) at
  A0, down from 12.03%, and 10.76% after B0, against 10%. The trim kept 2,781 for their
  endpoints' hold budget at the B0 margin. They hold the descriptor inputs
  and the lanes' result outputs, whose hold checks carry 5% of derate on
  about 600 ps of clock latency at FF on each side, with no common clock
  path between the port reference, the lane trunk and the register trunk.
  A tree in which the two trunks share their buffers up to the rows would
  take most of that derate out of the checks. It needs a rebuild from the
  clock tree stage and was not tried. The flow's own count (8.86%) misses
  the hold buffers inside the top's hierarchy.
- The lane clock pins sit up to 130.3 ps at SS and 70.9 ps at FF from the
  top's mean register arrival against 44.5 ps, at lane 0, whose pin is
  about 80 ps ahead of the other lanes' at SS. Delay buffers that move the
  lanes later at SS move them later at FF too, where the lane inputs' hold
  has no margin, so this waits for the same clock tree rebuild.
- The top's B0 revision on run 22's database changes 200 cells (0.67%)
  and routes clean. Its whole run passes setup (+0.6 ps at SS), hold with
  10 ps (+3.0 ps at FF), port skew, DRC, LVS, equivalence and the frozen
  items. It ended SIGNOFF FAIL on slack only because the `signoff/pending`
  row from run 21 no longer matched a miss; the row is gone, and a run of
  the slack check alone then passed. It stays open on one pin over the
  100 ps limit, a clock leaf input in the south strip at 112.7 ps at SS,
  which the frozen clock tree keeps (the A0 trim's one-step resize of its
  driver brought it down from 117.5 ps), on IR (the `tool:` row) and on
  its record, which has no row yet. Flat timing of B0 misses setup by
  2.2 ps at SS on row 0's broadcast into lane 1, through a hold buffer at
  the row register that the branch to lane 0 needs, and meets hold at FF
  (+0.1 ps) and SS (+4.6 ps).
- Static IR drop of the top: signoff's check in the whole run 12 reads
  VDD 4.39% and VSS 2.76% against 2%, all of it at the lanes' own nodes.
  The check draws each lane's 57.65 mW at one node tied to the middle of
  its 21 M6 supply stripes, so the current enters the top's grid through
  one column of vias out of about 75; the top's own cells drop at most
  1.8% and 0.8%. This stands in `signoff/pending` as a fault of the check
  for a hardened block (a `tool:` row), and signoff 1.6d reads the same,
  also on runs 16 to 19 (VDD 4.397%, VSS 2.763% on runs 18 and 19). The
  project's own solver run stands in for it (`scripts/lane_feed_ir.py`,
  part of `make targets`): it puts a sink on each of the 760 to 847
  landings of the top's grid on a lane's stripes, each drawing an even
  share of the lane's 57.65 mW, and feeds the grid at the bump points. On
  run 16's top it reads VDD 0.88% at the lanes and 0.89% at the top's
  cells, and VSS 1.19% and 1.50%, within the top's 2% share. Its top cells
  run at the solver's default activity, not the workload's.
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
86ec1a0), and 25 minutes at commit c0f61c6 on a machine busy with a top
build.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each, then the project's own checks (`make scan-shift`,
`make flat-timing`, `make targets`, `make xcheck`, `make formal`), each with its failing
case. It stops at the first level that fails. `make -j3 signoff` was run
from an empty build folder on a new machine (run 20, started at commit
eadcff5, with the top's stages at 0daaa45, its hold stage at 28b1480 and
its B0 ECO at 28bf396). The lane and its views took 14 minutes, and the
top from synthesis to GDS about 3 hours at 12 threads (the route, the
fix stage, two repair stages and the hold stage each route). The top's
whole run took 53 minutes. The B0 ECO's first pass stopped on one short
left by its incremental route, so the command stopped there. The B0
chain was then run again with the router's retry, and the own checks by
hand on the same build.
Run 21 rebuilt both levels the same way on another new machine, with the
make targets of each level called by hand (the top at 12 threads, its whole
run at 5). The lane to GDS and views took 19 minutes and its B0 about 30,
each whole run about 25 minutes at 3 threads. The top took 4 hours 26
minutes from synthesis to GDS, including a hold stage stopped and run again
and the new last ECO stage, and its whole run 68 minutes.
Run 22 added the trim stages to run 21's top: 27 minutes for the trim and
25 for its hold repair at 12 threads, each mostly its detailed route. The
top's whole A0 run then took 56 minutes and the B0 ECO 69, side by side,
and the whole B0 run 48 minutes. CI on a clean clone at commit 126fd03,
with 3 threads and an empty HOME, took 22 minutes on the same busy machine.
`make dfe_lane-signoff` builds and signs off the lane alone: 32
minutes of flow and 10 minutes of sign-off at 4 threads (run 16).

`make handoff` builds every level in both revisions in the order of `make
signoff` and collects under `build/handoff/` (`dfe_lane`, `dfe_lane-b0`,
`dfe_top`, `dfe_top-b0`) the GDS, the abstract LEF, the Liberty models for
SS, TT and FF, the netlist, the SPEF, the SDC files of both modes and the
pin order. The top's models are written from its routed database with the
lanes' views, one corner per session (`flow/dfe_top/abstract.tcl`). The pin
order (`flow/common/pin_order.py`) gives each signal pin's edge, its place
along the edge counted from the west or south end, its layer and its centre
in um, and it fails on a pin without a shape or off the die's edges, as it
must on a lane copy with one pin's shape removed. A B0 SDC is copied with
the text of the A0 file that it sources. Run 22 ran the target on run
21's routed databases and again on its own, after every level was built:
the top's models took about 30 s a corner, and the whole target under 5
minutes. Both revisions give the same pin order, and the pin order fails,
as it must, on the lane copy without a pin shape.
