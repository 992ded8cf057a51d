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

*The routed engine top, 347 x 544 um, with its eight lanes (run 28).*

The design is **not signed off**. The lane passes its whole sign-off runs
in both revisions, rebuilt from empty build folders (run 28). The top was
laid out again from the current RTL in run 28, to its final database and
GDS with every route clean. Sign-off's whole run on it ends SIGNOFF OPEN:
27 checks pass, among them hold, clocks, electrical, DRC and LVS, and
three stay open. Setup misses by 33.4 ps at SS on 17 descriptor paths into
the west strip through slow RVT hold cells, IR drop stays on its `tool:`
row, and the record still holds run 20's figures. Its B0 ECO changed 0.89%
of its cells and routed clean, and sign-off's whole B0 run ends SIGNOFF
OPEN with 28 checks passed, setup (+6.2 ps) and hold (+3.0 ps at FF) among
them, and open on two pins at 102 and 105 ps against 100 ps, on IR and on
its record. Flat timing across both levels reads the same A0 setup miss
and meets the rest. Run 29, `make -j2 signoff` on run 28's build folders,
ran every level's sign-off again with the same results and ends with an
error in the project's own checks. The hand-off views have not been built
on this layout. What is open is listed below and in `signoff/pending`.

## Targets and results

Run 28 is the top's last layout, built from synthesis on the current RTL.
Run 29 ran its top stages from 5_9 on again to the same databases, then
sign-off and the project's checks, with the same figures, and measured the
B0 targets on it. Rows that sign-off or the project's scripts have not
measured on it keep an earlier run's figures and say so. The lane's layout
figures are those of run 06, which runs 19 to 21, 27 and 28 rebuilt from
empty build folders with the same figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; B0 SIGNOFF PASS, 29 checks | 28, 918191b |
| Core clock at SS, lane setup slack | 889 ps, >= 0 | +53.7 ps routed, SS | 06, 071c0e7 |
| Lane hold slack | >= 0 with 5 ps uncertainty | +2.8 ps, FF | 06, 071c0e7 |
| Lane SRAM clock lead | at least 45 ps at FF | 71.7 ps FF, 128.5 ps SS | 06, 071c0e7 |
| Top setup slack | >= 0 | -33.4 ps at SS in func on 17 of 8,433 endpoints, TNS -203.7 ps (`desc_data[25]` into lane 0's west strip); shift met (+595.1 ps) | 28, 72f46c8 |
| Top hold slack | >= 0 with 5 ps uncertainty | +3.8 ps at FF in func and shift, +16.0 ps at SS | 28, 72f46c8 |
| Top port skew | within 44.45 ps of the mean | 39.3 ps at SS, 16.1 ps at FF (sign-off's clocks check) | 28, 72f46c8 |
| Lane clock pins ahead of top registers | lane registers within 44.5 ps of the top's mean | missed at SS: worst -66.8 ps at lane 0 (A0) and -65.9 ps (B0); -37.0 and -36.6 ps at FF (`scripts/targets.py`) | 29, d9f6dca |
| Max data transition | 150 ps (A0) | lane and top electrical checks pass (top worst 138.2 ps at SS) | 28, 72f46c8 |
| SLVT share | at most 32% of cells | lane 16.8%, top 21.3%, engine 18.3%; B0 engine 18.1% | 29, d9f6dca |
| Hold buffers | at most 10% of cell area after B0 | after B0: lane 4.09%, top 7.71% (3,207 cells, 327.3 um2); A0: lane 1.68%, top 7.42% (`scripts/targets.py`) | 29, d9f6dca |
| Top static IR drop | 2.0% per rail | the project's solver: VDD 0.88%, VSS 1.41% (lane plus top 1.58% and 2.12%); sign-off's check VDD 4.40% and VSS 2.76% at the lanes' single nodes (a `tool:` row) | 28, f509137 |
| Top routing | no overflow, no violations | global route without overflow, every detailed route 0 violations | 28, 918191b |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 passed, open: slack, ir, record; B0 SIGNOFF OPEN, 28 passed, open: electrical, ir, record | 28, 01c7a8e |
| B0 hold and transition | 10 ps, 100 ps | lane SIGNOFF PASS (hold +5.0 ps FF); top whole B0 run: setup +6.2 ps at SS, hold +3.0 ps at FF, 2 pins over 100 ps at SS (105.2 ps on `b0_last_split_31/A`, 102.1 ps on lane 1's `desc_data[109]`) | 28, f689ed0 |
| Throughput | 8.99 lookups/ns at eight lanes | 8.9989 lookups/ns | bench workload, 25 |
| Accept to result | 8 cycles fixed, 9 at most | 8, asserted on every result | every bench run, 25 |
| Lane cells | about 20,000 (estimate) | 6,108 synthesized, 7,512 routed | 06 |
| Top cells of its own | about 14,000 (estimate) | 8,590 synthesized | 28, 8203df0 |
| LANES | 6 to 8, nearest 174,000 cells | 8 | 00 |
| Partition utilization | 52% | 53.5% routed | 06 |
| Engine outline | near 1.6:1 | 347.2 x 543.8 um, 1.566 | 08, 54a80d9 |
| Plain channels | at most 12 um | 11.99 and 11.89 um | 00 |
| Lane static IR drop | 1.0% per rail | 0.70% VDD, 0.70% VSS | 06, 071c0e7 |
| Mutants | 26 of 30, 14 of 20 in control | lane 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20 | 27 |
| Coverage | 90% lines and branches | lane 99.1% and 98.65%, top 98.5% and 98.1% | 27 |

## Open items

Each stands with its figure in `signoff/pending`.

- The top's setup: sign-off's slack check on run 28 reads -33.4 ps at SS
  on 17 descriptor inputs into the west strip. The worst,
  `desc_data[25]` into lane 0, runs through three `HB4xp67_ASAP7_75t_R`
  hold cells of 105 to 117 ps each at SS in the flow's final view. The
  last hold stages end with a setup guard that swaps such cells to the
  SLVT HB4 or takes them out where hold allows
  (`flow/dfe_top/hold_trim.tcl`), and repair hold in a view that reads
  port setup as the SS session does (`matched_hold_sdc` in
  `flow/dfe_top/reference.tcl`). On run 28 the last hold stage read that
  path at +6.9 ps in its view and found nothing to swap, while the
  flow's final view reads -37.3 ps on the same wires. The two views
  refer the input delay to clock arrivals about 44 ps apart.
- The lane clock pins at SS: `scripts/targets.py` reads lane 0's registers
  66.8 ps ahead of the top's mean at SS in A0 and 65.9 ps in B0, against
  44.5 ps, and 37.0 and 36.6 ps at FF. Sign-off's port skew check on the
  top's own registers passes (39.3 ps at SS).
- The top's global route ends at -11.9 ps of setup and -18.1 ps of hold
  with 78 pins over 150 ps on new hold buffers in run 28. The fix stages
  take setup back above zero.
- The top's record (`runs/signoff.csv` holds run 20's figures) waits for
  a whole run that passes slack. IR stays open on its `tool:` row: the
  check draws each lane's power at one node on its stripes, and reads VDD
  4.40% and VSS 2.76% on run 28's top, all at those nodes. The project's
  solver (`scripts/lane_feed_ir.py`) reads that top at 0.88% and 1.41%.
- The top's B0 revision of run 28: the ECO changed 274 of 30,636 cells
  (0.89%) and routed clean. Sign-off's whole B0 run passes slack, setup
  +6.2 ps at SS and hold +3.0 ps at FF with 10 ps of hold uncertainty,
  and stays open on 2 pins over 100 ps at SS, on IR (the `tool:` row,
  VDD 4.40% and VSS 2.77%) and on its record. Flat
  timing across both levels reads A0 setup -33.4 ps at SS, the same miss
  as sign-off's, and meets B0 setup (+6.2 ps) and hold in both revisions.
  Its stale lane case was not run, since the recipe exits on the A0 miss
  before it. `make targets` measures the top's hold buffers at 7.71% of
  cell area after B0. `make handoff` was not run on this layout.

Figures for the SRAM paths and the SRAM power rest on the macros'
typical-only views with a 10% derate and on the specification's power per
macro, so they are estimates.

## Weaknesses

- Mutant 103 of the lane's draw and mutant 97 of the top's draw survive, and
  no test at the engine's ports can kill them. Both are in the lane table
  port. Mutant 103 holds `other_read` at 0, which only a read naming the
  control register or no table can raise, and the register block refuses
  such a read with `bad_command` before it reaches a lane. Mutant 97 loads
  `read_word` on every cycle, and the word on the lane's input changes only
  when a read starts, which waits until the previous read's word is back at
  the root. A scratch proof outside the repository held both facts. It is
  not one of the project's checks.
- The sweep of a read acknowledged just before a short core reset takes
  the reset as holding at the third core edge after `core_rst_n` falls. A
  design whose reset held at the second edge would fail some of its points
  while being right. Its ID reads cannot tell a crossing acknowledge from a
  read done again after the reset, and its STAGE_2 reads cannot tell a
  drop from a read of the cleared register, so each covers the other.
- The sweep of a table write cut by both resets reads one word of the row
  in each lane, so a word is read in two lanes only. It accepts the old row
  wherever the write's slot came no earlier than the reset, so it does not
  hold an access that the port had passed on to being performed once.
- The sweep of an access at the first `reg_clk` edge after a register
  reset that cut a request uses one seed, so one phase of `reg_clk`
  against `core_clk`, and fixed points for the fall and rise of
  `reg_rst_n`. Its points late after that edge pass on the RTL before the
  mend too, the cut request is always of the new access's kind, and only
  STAGE_1 is read back after a write. The bench has no lane count of its
  own, so it was not run at six lanes.
- The bench's sweep of a read over two core resets cannot tell an
  acknowledge that was in the reg_clk synchronizer when the second reset
  took hold from a late one, so it fails only where the acknowledge rises
  more than three reg_clk edges into that reset. In the sweep of a write
  between two short core resets every write was acknowledged after the
  second reset, so the case where the write is performed and then cleared
  is not exercised.
- The top's register trunk carries long chains of delay buffers from the
  tap balance and the port skew trim, and the port reference that the
  helper picks in a session of two corners can sit far from the mean at one
  of them. The fix stages therefore read the SDC with the reference of a
  session of one corner (`flow/dfe_top/reference.tcl`).

- The top's ECO stages take the tree builder's double spacing off the
  49 clock root nets that carry it (`eco_start` in `flow/dfe_top/eco.tcl`),
  since the router could not keep it on M1 and M2 beside the rails at the
  tap buffers and the clock gates. A clock root that an ECO routes again is
  then spaced at the layer's own rule, and sign-off's routing check holds
  nets with a rule to the LEF's spacing in any case.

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
command, which the project needs and does not contain. The top reads the
kit's RVT library for its hold delay cells alone.

## Tests

`make test` is the test command, and `.ci/run` calls it. It runs the
model's self-test and the check of the generated cases, `signoff run
--only lock,design,bench,mutants,coverage` on both levels, the lane's flow
through global placement with its floorplan check (and that check failing,
as it must, on a copy with a turned macro), the four-state reset check in
Icarus (and its planted fault), the credit load proof behind the top's
multicycle path (`make formal`, and the proof failing on a broken RTL
copy), and `signoff run --early` on both levels. On a clean checkout at
commit 2fa04ad, with 3 threads and an empty HOME, it took 26 minutes on an
otherwise idle machine.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each, then the project's own checks (`make
scan-shift`, `make flat-timing`, `make targets`, `make xcheck`, `make
formal`), each with its failing case. It stops at the first level that
fails. On the current tree it ends with an error at `make flat-timing`, on
the top's A0 setup miss (see Open items). With `-j2` the own checks run
two at a time, so `make targets` also runs to its end and fails on the
lane clock pins at SS. Run 29, `make -j2 signoff` on run 28's build
folders, where only the top's stages from 5_9 on and its B0 ECO ran again,
took 194 minutes. On run 25 the top took about 4 hours 15 minutes from
synthesis to GDS at 12 threads, including a second run of its last hold
stage (27 minutes), and sign-off's slack, clocks and electrical checks
alone took 20 minutes. The lane's two whole runs took 20 to 25 minutes
each at 4 threads.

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
the text of the A0 file that it sources. It last ran on run 22's databases.
