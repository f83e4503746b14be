# Coronet-CE

Coronet-CE is the connection-setup engine of an AI-cluster NIC, one for each
network port. It takes connect requests from the transport engine, looks each
destination up in a four-way route cache, keeps the healthy paths, allocates a
connection ID and sequence range, and returns a 256-bit open descriptor, while
the fabric manager fills and updates routes over a control-plane stream. The
block, `coronet_ce`, is one flat level on ASAP7 with metal layers M1 to M7
only, at 900 MHz at SS, with eight SRAM macros.

![Floorplan of run 11](runs/floorplan.png)

The picture shows the floorplan of the routed design of run 11 (400.518 x
82.620 um), drawn from its database by `make floorplan-picture`. The data
macros of the four ways lie along the north edge and the tag, generation and
connection macros along the south edge, with the standard cells (blue) between
them and the M6 and M7 supply straps drawn lightly over the whole block.

**Status: not signed off (SIGNOFF OPEN).** The design is built from RTL to
GDS, hand-off views and a whole `signoff run` in both modes (func and shift).
The recorded run 11 (`runs/signoff_run11.rst`) passes 26 checks, among them
rtl, equiv, gatesim, slack, clocks, routing, LVS, power and IR drop, and
leaves two open, each with a row in `signoff/pending`: **drc** (M4.W.5 at the
access pads of the turned macros' pins, review case C6, and one V0.M1.AUX.3
marker not yet analysed) and **electrical** (33 pins on two long nets up to
332 ps of slew at FF against 320 ps). **RTL freeze** is declared as of commit
`25a6ece` (`doc/specification.rst`, section 14); the outline at freeze is in
`runs/outline.rst`.

## Targets and measured results

Sign-off figures are from `signoff run --record` of run 11 (the design of a
clean clone at commit `42cee00`, routed, with the ECO stage of commit
`b880471`; judged at commit `efeef82`; figures in `runs/signoff.csv`). Flow
figures are from the same build. Paths that touch the SRAMs rest on their
typical-only timing views and are estimates, as the command notes.

| Target | Requirement | Measured (run 11) | Status |
|---|---|---|---|
| Sustained workload | >= 0.75 requests per cycle | 0.8651 (FIGURE req_per_cycle, P = 16) | met in RTL simulation |
| Hit latency | <= 8 cycles | 7 (FIGURE hit_latency_cycles) | met in RTL simulation |
| clk_core 900 MHz at SS | setup slack >= 0 | +14.8 ps (func SS); shift SS +355.4 ps | met (sign-off slack) |
| clk_cp 400 MHz at SS | setup slack >= 0 | included in the slack check, which passes in both modes | met |
| Hold at SS, TT and FF | hold slack >= 0 | +20.0 ps SS, +17.0 ps TT, +1.4 ps FF | met, thin at FF |
| Port budgets and skew | 445 / 610 / 1200 ps, port registers within 5% of the period | port registers within 35.3 ps of their mean (clocks check passes) | met |
| Clock-pin slew | <= 60 ps at TT | 56.5 ps | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 33 pins over 320 ps at FF, worst 332.3 ps | open (pending row) |
| Instance count | about 48,000 placed | 70,304 placed cells without taps after the tree and repair; 60,852 from synthesis | not met; planned size corrected in `runs/index.rst` |
| SLVT share | <= 25% of cells | 5.83% of 70,304 cells (`make check-vt-final`) | met |
| Outline | about 5:1, 52% start | die 400.518 x 82.620 um (4.85:1), core 4.95:1; 52% at floorplan, 58% routed | met, fixed at freeze |
| Floorplan and scan targets | pin sides, macro orientation, 16 chains | `make check-floorplan` passes; 16 chains flushed (`make scan-flush-final`) | met |
| Grid track share | M6 <= 10%, M7 <= 20% | M6 8.21%, M7 14.93% (`make check-tracks-final`) | met |
| Routing | M1 to M7, no overflow, clean | global route overflow 0; 0 router violations | met |
| Static IR drop | <= 3% per rail | 0.536% (3.75 mV) | met |
| Power | reported | 73.7 mW, of it 54.0 mW the macros' stated power | reported |
| DRC | clean | 31 judged markers in 74 of 369 windows: 30 M4.W.5, 1 V0.M1.AUX.3 | open (pending row) |
| LVS | clean | passes (the kit has no device extraction; metal and vias traced) | met |
| Four-state reset run | no unknown control output | passes (`make fourstate`) | met |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | met |
| Mutants | sign-off bars | 100%, control 95% (survivor 92) | met |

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
| `make route eco final handoff` | pin access, detailed route, the metal-free ECO, fill, GDS and hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC in `build/coronet_ce/handoff/`) |
| `make layout-picture` | the routed layout picture from the GDS |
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

- **drc**: every macro signal pin carries an access pad made by the flow
  (`flow/macro_access.py`), 24 nm wide and running out of the turned macro
  across M4's direction. The deck's M4.W.5 wants 44 nm there. The V4 cut's
  enclosure and the macro's obstruction beside the pin leave no other pad
  shape on a turned macro, and the strip is too low for unturned macros
  (review case C6). One V0.M1.AUX.3 marker inside an OR2x2 cell is not yet
  analysed. The deck samples windows, so the die's full count is unknown.
- **electrical**: two wire-dominated nets (83 and 86 loads) keep up to 332 ps
  of slew at FF. They need a buffer and new wiring; the ECO stage only swaps
  Vt flavours, since a buffering ECO's route stopped on DRT-1231 (run 11).
- The locked `cells` limit misstates the requirement (`coronet_ce-limits-cells`).

Weaknesses also on record: hold at FF has 1.4 ps of margin; the instance
count is about 22,000 above the planned 48,000 at the smallest allowed
pending-table depth; `make check-macro-access` runs the router's own pin
access and fails, as C6 describes; random-start RTL runs trip internal
assertions before reset acts (the sign-off RTL runs start from zero); CI took
36 minutes on a clean clone beside another run on 8 of the 15 cores, most of
it in synthesis (15 minutes, as the ORFS synth target runs Yosys twice) and
the place stage (14 minutes, of which global placement is about 10). The
recorded sign-off run read a build made in a clean clone of the repository,
linked as build/.
