# Coronet-CE

Coronet-CE is the connection-setup engine of an AI-cluster NIC. It turns connect
requests from the transport engine into 256-bit open descriptors: a four-way,
256-set route cache, path selection against a port-health vector, a connection-ID
and sequence allocator, a pending-open table for misses, and a control-plane
stream from the fabric manager that fills and updates routes. The block is one
flat level, `coronet_ce`, on ASAP7 with metal layers M1 to M7 only, at 900 MHz
at SS, with eight SRAM macros.

![Layout at global route](runs/global_route.png)

The picture is the design after the clock tree and global route (run 7): data
macros along the north edge, tag, generation and connection macros along the
south edge, flops in orange and other cells in blue. It is drawn by
`scripts/layout_boxes.tcl` and `scripts/layout_picture.py`.

**Status: not signed off.** The design is built through the clock tree and
global route, and the whole sign-off command has run on the global-route
database (run 7). The router's own pin access finds no access point on the
turned macros (review case C6, `runs/first_pass.rst`). The flow now gives those
pins stored access points and routes with `-no_pin_access`: the first detailed
route (run 8, `runs/detail_route.rst`) wires every net and leaves 5 M4 spacing
markers beside abutting macros. There is no GDS, no sign-off run on the routed
database and no hand-off view yet.

## Targets and measured results

Simulation and sign-off figures are from `signoff run` on a clean clone of
commit `d760ad7` (run 7 in `runs/index.rst`, judged at the global-route
database with `-D stage=5_1_grt`). Layout figures are from the same clone's
flow, and the detailed-route figures from its route stage at commit `7afeb07`
(run 8). Figures that rest on the SRAMs' typical-only Liberty, and every slack
before extraction, are estimates.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Sustained workload | >= 0.75 requests per cycle | 0.8651 (FIGURE req_per_cycle, P = 16) | met in RTL simulation |
| Hit latency | <= 8 cycles | 7 (FIGURE hit_latency_cycles) | met in RTL simulation |
| clk_core 900 MHz at SS | setup slack >= 0 | +8.5 ps after detailed route, flow's OpenSTA on extracted SPEF (run 8, estimate) | open: sign-off timing not run on it |
| clk_cp 400 MHz at SS | setup slack >= 0 | +489.9 ps after detailed route (run 8, estimate) | open: sign-off timing not run on it |
| Hold at SS and FF, 8 ps | hold slack >= 0 | +17.8 ps SS, +4.6 ps FF after detailed route (run 8, estimate) | open: sign-off timing not run on it |
| Port budgets and skew | 445 / 610 / 1200 ps, port registers within 5% of the mean | port registers within 21.0 ps of their mean arrival after detailed route (flow report, run 8) | open: sign-off clocks check not run on it |
| Instance count | about 48,000 placed | 60,073 placed cells without taps at placement, 69,232 after the tree and repair (P = 16) | not met; planned size corrected in `runs/index.rst` |
| SLVT share | <= 25% of cells | 5.81% of 69,232 cells (`make check-vt` on the global-route database) | met |
| Outline | about 5:1, 52% start | 399.978 x 82.620 um die (4.84:1), 52% at floorplan, 57% after the tree | met at floorplan |
| Floorplan and scan targets | pin sides, macro orientation, 16 chains | `make check-floorplan` passes in CI | met |
| Grid track share | M6 <= 10%, M7 <= 20% | M6 8.22%, M7 14.95% (`scripts/check_track_share.tcl`, global route) | met |
| Global route | no overflow | 0 on every layer | met |
| Static IR drop | <= 3% per rail | not measured (needs the final netlist's power) | open |
| DRC, LVS | clean | router: 5 M4 spacing markers beside abutting macros (run 8); deck DRC and LVS not run, no GDS | open |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | met |
| Mutants | sign-off bars | 30 of 30, control 19 of 20 | met |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this design: only its SIGNOFF PASS counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), OpenROAD, Yosys, OpenSTA,
Verilator, Icarus Verilog, KLayout and its Python module (`$PYTHON_EXE`) for
the GDS and the layout picture, and Debian's `rumur` for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and track-share checks, and `signoff run --early` on the placed database |
| `make bench` | the testbench's twelve runs on the RTL through `signoff` |
| `make place`, `make cts`, `make grt` | the flow into `build/coronet_ce/` through placement, clock tree or global route |
| `make route final handoff` | pin access, detailed route, fill, GDS and hand-off views |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run` and the project's own checks |
| `make checks`, `make checks-bad` | SLVT share, four-state reset run and scan flush; and each of them on its bad input, which must fail |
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
cause. Most follow from C6: until a detailed route is clean (run 8 left five
markers, which a gap between abutting macros should clear), extraction, timing
sign-off in both modes, power, IR drop, DRC, LVS and the hand-off views are
open, and RTL freeze has not been declared. The access points that the flow
makes for the turned macros use a design-level via whose M4 pad, with the pin,
covers less than M4's minimum area; the kit's deck has not judged it yet. The
command's rtl comparison fails with 276 RTL registers left without a partner,
although equiv and gatesim pass on both netlists; its cause is not found. The
port registers' clock spread (26.3 ps from the mean) and the insertion (about
400 ps against the plan's 300 ps) are from the flow's own report. The instance
count stays about 12,000 above the planned 48,000 at the smallest allowed
pending-table depth. `make check-macro-access` runs the router's own pin access
and fails, as C6 describes. Random-start RTL runs trip internal assertions
before reset acts (the sign-off RTL runs start from zero). CI takes about 30
minutes, above the 20 aimed at, mostly mutants (6 minutes) and placement.
