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

![Routed lane: the macro band along the north edge, the logic band along the south edge](runs/img/dfe_lane_route.png)

*The routed lane partition, 149 x 115 um (run 03).*

The design is **not signed off**. The A0 layout is in progress; what is open
is listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, lane setup slack | 889 ps, >= 0 | +56.3 ps routed, SS | 04, a2720db |
| Lane hold slack | >= 0 with 5 ps uncertainty | +2.8 ps, FF | 04, a2720db |
| Top setup slack, placed with the lane's view | >= 0 (placement aim: -44 ps) | -1.2 ps, SS, ideal clocks | 00, a2720db |
| Throughput | 8.99 lookups/ns at eight lanes | 8.9989 lookups/ns | bench workload, 28cca9b |
| Accept to result | 8 cycles fixed, 9 at most | 8, asserted on every result | every bench run, 28cca9b |
| Lane cells | about 20,000 (estimate) | 6,117 synthesized, 7,521 routed | 00 and 04 |
| Top cells of its own | about 14,000 (estimate) | 7,943 synthesized, 19,405 placed | 00 |
| LANES | 6 to 8, nearest 174,000 cells | 8 (56,879 cells synthesized) | 00 |
| Partition utilization | 52% | 53.5% routed | 04 |
| Engine outline | near 1.6:1 | 340.2 x 543.8 um, 1.598 | 00 |
| Plain channels | at most 12 um | 11.99 and 11.89 um | 00 |
| SLVT share | at most 32% of cells | lane 25.0% synthesized, top 21.0% placed | 00 |
| Max data transition | 150 ps (A0) | lane electrical check passes | 04 |
| Lane static IR drop | 1.0% per rail | 1.48% VDD, 1.47% VSS (open) | 04 |
| Top static IR drop | 2.0% per rail | not run | |
| Hold buffers | at most 10% of cell area after B0 | lane 230 buffers; share after B0 not run | 03 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 28cca9b |
| Coverage | 90% lines and branches | 98.3% lines, 97.5% branches | 28cca9b |
| B0 hold and transition | 10 ps, 100 ps | not started | |

## What is closed and what is open

Closed:

- Specification, interface document, design review table, Python reference
  model and the generated lookup cases.
- RTL of both levels at full size, and the self-checking testbench with
  eleven runs, which pass on RTL and on the synthesized netlists.
- The lane through routing and GDS, with no DRC marker, setup and hold met
  at every corner, and LVS passing. Its last whole sign-off run ended
  SIGNOFF OPEN, with the IR drop the only open check.
- The engine top through placement with the lane's timing view.

Open (each with its figure in `signoff/pending`):

- The lane's IR drop is 1.48% against its 1.0% share.
- The engine top is not routed, so its sign-off, the flat timing across
  both levels, the IR sum and the B0 ECO are not run.
- The scan shift simulation through every chain is not written yet.
- Mutants 16 and 97 survive. Neither changes a port of the engine, by
  reading of the RTL and by running the bench on both mutated netlists, and
  the bars pass.

Figures for the SRAM paths rest on the macros' typical-only views with a
10% derate, so they are estimates.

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
lock,design,bench,mutants,coverage` on both levels, the lane's flow through global
placement with its floorplan check (and that check failing, as it must, on
a copy with a turned macro), the four-state reset check in Icarus (and its
planted fault), and `signoff run --early` on both levels. On a clean
checkout with 4 threads it took 16 minutes.

`make dfe_lane-signoff` rebuilds the lane from a clean checkout to GDS and
runs the sign-off command on it. In the recorded runs its stages took about
40 minutes on 4 threads, detailed routing most of it, and the sign-off run 7
to 16 minutes. `make
dfe_top` builds the engine top through placement on the routed lane's views.
The top is not routed yet, so there is no whole `make signoff` over both
levels.
