# Coronet-CE

Coronet-CE is the connection-setup engine of an AI-cluster NIC, one for each
network port. It takes connect requests from the transport engine, looks each
destination up in a four-way route cache, keeps the healthy paths, allocates a
connection ID and sequence range, and returns a 256-bit open descriptor, while
the fabric manager fills and updates routes over a control-plane stream. The
block, `coronet_ce`, is one flat level on ASAP7 with metal layers M1 to M7
only, at 900 MHz at SS, with eight SRAM macros.

![Floorplan of run 13](runs/floorplan.png)

The picture shows the floorplan of the routed design of run 13 (400.518 x
82.620 um), drawn from its database by `make floorplan-picture`. The data
macros of the four ways lie along the north edge and the tag, generation and
connection macros along the south edge, with the standard cells (blue) between
them and the M6 and M7 supply straps drawn lightly over the whole block.

**Status: not signed off (SIGNOFF OPEN).** The design is built from RTL to
GDS, hand-off views and a whole `signoff run` in both modes (func and shift).
The recorded run 13 (`runs/signoff_run13.rst`) passes 27 checks, among them
rtl, equiv, gatesim, slack, clocks, electrical, routing, LVS, power and IR
drop, and leaves one open, **drc**, with its row in `signoff/pending`: the
kit's M4.W.5 (44 nm minimum horizontal M4 width) marks the 24 nm pins of the
turned SRAM macros, which four pad shapes could not cure
(`runs/macro_pads.rst`, review case C6). The block goes to integration as the
best routed database with that miss listed, and is not signed off.
**Release 1.0** is the commit that adds `runs/release_1_0.rst`, made from
run 13 with the verdict above. **RTL freeze** is declared as of commit `25a6ece` (`doc/specification.rst`,
section 14); the outline at freeze is in `runs/outline.rst`.

## Targets and measured results

Sign-off figures are from `signoff run --record` of run 13 (the design of a
clean build whose flow files are those of commit `2ba781e`, judged at commit
`48543b1`; figures in `runs/signoff.csv`). Flow figures are from the same
build. Paths that touch the SRAMs rest on their typical-only timing views and
are estimates, as the command notes.

| Target | Requirement | Measured (run 13) | Status |
|---|---|---|---|
| Sustained workload | >= 0.75 requests per cycle | 0.8651 (FIGURE req_per_cycle, P = 16) | met in RTL simulation |
| Hit latency | <= 8 cycles | 7 (FIGURE hit_latency_cycles) | met in RTL simulation |
| clk_core 900 MHz at SS | setup slack >= 0 | +7.2 ps (func SS); shift SS +257.5 ps | met, thin |
| clk_cp 400 MHz at SS | setup slack >= 0 | included in the slack check, which passes in both modes | met |
| Hold at SS, TT and FF | hold slack >= 0 | +16.0 ps SS, +9.4 ps TT, +0.6 ps FF | met, thin at FF |
| Port budgets and skew | 445 / 610 / 1200 ps, port registers within 5% of the period | port registers within 37.5 ps of their mean (limit 55.6) | met |
| Clock-pin slew | <= 60 ps at TT | 56.3 ps | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst slew 295.4 ps at SS (limit 320) | met |
| Instance count | 61,000 planned (synthesised at P = 16) | 60,852 synthesised; 55,427 without buffers and ties (size check, limit 91,500); 71,690 placed cells after the tree and repair | met |
| SLVT share | <= 25% of cells | 5.78% of 71,690 cells (`make check-vt-final`) | met |
| Outline | about 5:1, 52% start; die area <= 33,091 um2 | die 400.518 x 82.620 um = 33,091 um2 (4.85:1), core 4.95:1; 52% at floorplan, 58% routed | met, fixed at freeze |
| Floorplan and scan targets | pin sides, macro orientation, 16 chains | `make check-floorplan` passes; 16 chains flushed (`make scan-flush-final`) | met |
| Grid track share | M6 <= 10%, M7 <= 20% | M6 8.21%, M7 14.93% (`make check-tracks-final`) | met |
| Routing | M1 to M7, no overflow, clean | global route overflow 0; 0 router violations; signal routing on M2 to M7 | met |
| Static IR drop | <= 3% per rail | 2.09% VDD, 2.11% VSS (14.8 mV), fed at the M7 strap ends | met |
| Power | reported | 73.9 mW at TT on the workload | reported |
| DRC | clean | 30 judged M4.W.5 markers in 74 of 369 windows (264 and 122 with seeds 2 and 3), no other judged class | open (pending row) |
| LVS | clean | passes (the kit has no device extraction; metal and vias traced) | met |
| Four-state reset run | no unknown control output | passes (`make fourstate`) | met |
| Resets from a random start | each reset at minimum length, alone and together, in each cycle of a crossing | 24 of 24 runs over six seeds (`make reset-random`) | met in RTL simulation |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | met |
| Mutants | sign-off bars | 100%, control 95% (survivor 92, unreachable, `runs/index.rst` section 4) | met |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this design: only its SIGNOFF PASS counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), OpenROAD, Yosys, OpenSTA,
Verilator, Icarus Verilog, KLayout and its Python module (`$PYTHON_EXE`) for
the GDS and the layout picture, and Debian's `rumur` for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants`, and beside it the flow through global placement, the floorplan, scan and track-share checks on that database, and `signoff run --early` on it |
| `make bench` | the testbench's twelve runs on the RTL through `signoff` |
| `make gplace`, `make place`, `make cts`, `make grt` | the flow into `build/coronet_ce/` through global placement, placement, clock tree or global route |
| `make route eco final handoff` | pin access, detailed route, the metal-free ECO, fill, GDS and hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode in `build/coronet_ce/handoff/`, listed in its SHA256SUMS) |
| `make layout-picture` | the routed layout picture from the GDS (`runs/routed_layout.png`) |
| `make floorplan-picture` | the floorplan picture of this page from the final database |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run` and the project's own checks |
| `make checks`, `make checks-bad` | SLVT share, four-state reset run and scan flush; and each of them on its bad input, which must fail |
| `make reset-random` | the bench's reset tests from random register and memory contents, six seeds, assertions on |
| `make check-macro-access` | the router's own pin access on every macro pin of the placed design (fails, see C6) |
| `make model` | the Murphi protocol models (outside CI) |
| `tests/unit/run.sh` | unit tests of the periphery modules |

`build/` may be a link to a folder outside the checkout. Each flow stage is
redone only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the block specification, floorplan and clocking
- `doc/interface.rst`: ports, word formats, messages, ordering and reset rules
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/protocol_model.rst`: the protocol models, their findings and the decisions they forced
- `doc/integration.rst`: integration notes
- `runs/index.rst`: the runs table and a record of each deciding run

## Open items

`signoff/pending` lists every check that fails today, with its figure and
cause:

- **drc**: M4.W.5 wants every M4 shape 44 nm wide horizontally. The deck
  draws each SRAM macro as its LEF pins, and every pin is a 24 nm square at
  the edge of a macro turned by 90 degrees, with the macro's M4 obstruction on
  both sides. No pad can hold the pin and be 44 nm wide without entering the
  obstruction; four shapes were tried and the router refused each
  (`runs/macro_pads.rst`). The 84 um tall 256x128 macro fits the 80.46 um core
  only turned.

Weaknesses also on record: hold at FF has 0.6 ps of margin and setup 7.2 ps;
a larger hold margin (25 ps) ran out of buffers (run 12); `make
check-macro-access` runs the router's own pin access and fails, as C6
describes; chip-level access to the north pins through the hand-off LEF is not
shown (`doc/integration.rst`, section 2.2); the RTL's own flop arrays start
with one random value in every entry in the random-start runs. CI took 24.9
minutes on a clean clone of commit ceb42dc with an empty home folder on an
otherwise idle machine (synthesis 7.7, floorplan, grid and scan 4.6, global
placement 10.5, the function checks beside them 9.4), against the 20 aimed
at. The recorded sign-off run read a build made in
a clean clone of the repository, linked as build/.
