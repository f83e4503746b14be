# Coronet-CE

Coronet-CE is the connection-setup engine of an AI-cluster NIC, one for each
network port. It takes connect requests from the transport engine, looks each
destination up in a four-way route cache, keeps the healthy paths, allocates a
connection ID and sequence range, and returns a 256-bit open descriptor, while
the fabric manager fills and updates routes over a control-plane stream. The
block, `coronet_ce`, is one flat level on ASAP7 with metal layers M1 to M7
only, at 900 MHz at SS, with eight SRAM macros.

![Floorplan of run 18](runs/floorplan.png)

The picture shows the floorplan of release 1.2 (382.644 x 86.400 um), drawn
from the final database of run 18 by `make floorplan-picture`; releases 1.3
and 1.5 keep it, 0.216 um longer (382.860 x 86.400 um). Every SRAM macro stands in
its own orientation in a full-height column. The tag column stands at the
west edge, and the columns split the cell rows into three logic bays along
the pipeline: request input, issue, hit check, update engine and
control-plane bridge beside the tag and generation macros, way select,
pending table and path selection between the two pairs of data ways, and the
ID allocator, sequence split, commit and descriptor FIFO beside the two
connection banks, which stand 0.192 um apart. The M6 and M7 supply straps are
drawn lightly, with three M7 pairs over each macro column.
`runs/placed.png` shows the placed cells of run 22, the closing build of
release 1.3 (flops orange, other cells blue, the 54 spare groups and the
revision tie cells magenta, grown to show), and `runs/routed_layout.png` the
routed metal (M4 to M7) of run 38, release 1.5.

**Status: release 1.5 built (run 38) and signed off (SIGNOFF PASS, run 39);
`signoff run --release` on it passed (run 40, commit `f1c9d1e`).** Run 38 is the closing build in a
clean clone whose flow ran from the hold stage on the inputs of commit
`3503605` (the stages before it, run 35, at commit `5cad8ad` with the same
inputs). Its recorded whole sign-off run 39 ends **SIGNOFF PASS** with 28
checks passed and none pending, and every project check of `make signoff`
passes. `signoff run --release` on the same build at commit `f1c9d1e` (run
40) ends SIGNOFF PASS with 29 checks passed, the record check among them (17
of 17 figures within 2% of run 39's), and **release 1.5** is that commit. The
figures of this page are from runs 38 and 39.

Release 1.5 (`runs/release_1_5.rst`) is a new full layout, every mask new,
built from sources that carry release 1.4's two values (revision 0x02, so the
identifier reads 0x43450002, and DEFAULT_RANGE's reset value 12) and fix
three function faults and one constraint (review cases C8 to C11):

- The port registers (req_ready, desc_valid, cpin_ready, cpout_valid) are
  cleared one cycle ahead of their domain's reset, so no transfer is made
  while the logic behind a port is in reset. The domain's reset is now a
  register behind its two-stage synchronizer, one cycle later than before,
  and the ports close at the same edge as before (interface specification,
  section 8).
- Every cpin word transferred before the control plane is in reset is
  written into the crossing FIFO, so a CFG_READ sent at the last edge is
  answered.
- Every entry waiting on one lookup ends the same way when a FILL or UPDATE
  comes in the cycle after the last time-out.
- The SRAM macros' setup and hold checks get the 10% margin (55 ps for the
  kit's 50 ps), raised in both directions.

Release 1.4, the metal-only change on the rebuilt release 1.3 base, was
signed off as a trial on that base (runs 27 to 34, `runs/release_1_4.rst`)
but not released, because the base did not rebuild exactly. Its patch,
scripts and configuration (`eco/`, `flow/eco1*`, `signoff/coronet_ce_eco1.toml`)
stay in the tree outside the build and CI, and run at commit `20fe37f`.
**Release 1.3** is commit `dcb2eea` (`runs/release_1_3.rst`, SIGNOFF PASS),
**release 1.2** is commit `1714551` (`runs/release_1_2.rst`, SIGNOFF PASS),
**release 1.1** is commit `3021adf` and **release 1.0** is commit `ceb42dc`.
The RTL was frozen at commit `25a6ece` (`doc/specification.rst`, section 14);
releases 1.3 and 1.5 change it for the reasons that the review table gives.

## Targets and measured results

Sign-off figures are from `signoff run --record` of run 39 (the design of run
38; figures in `runs/signoff.csv`), and flow figures from run 38, both at
commit `3503605`. Paths that touch the SRAMs rest on their typical-only timing
views and are estimates, as the command notes. Route-dependent slacks move by
a few picoseconds between rebuilds.

| Target | Requirement | Measured (runs 38 and 39) | Status |
|---|---|---|---|
| Sustained workload | >= 0.75 requests per cycle | 0.87 (FIGURE req_per_cycle, P = 16) | met in RTL simulation |
| Hit latency | <= 8 cycles | 7 (FIGURE hit_latency_cycles) | met in RTL simulation |
| clk_core 900 MHz at SS | setup slack >= 0 | +12.3 ps (func SS); shift SS +227.8 ps | met |
| clk_cp 400 MHz at SS | setup slack >= 0 | included in the slack check, which passes in both modes | met |
| Hold at SS, TT and FF | hold slack >= 0 | +11.1 ps SS, +10.2 ps TT, +3.4 ps FF | met, thin at FF (see open items) |
| SRAM setup and hold checks | 10% margin (specification, section 2) | 55 ps for the kit's 50 ps, raised in both directions; tag SRAM data inputs +14.8 ps hold at FF, +150.3 ps setup at SS (`scripts/macro_check_report.tcl`) | met |
| Port budgets and skew | 445 / 610 / 1200 ps, port registers within 5% of the period | port registers within 50.8 ps of the mean (limit 55.6) | met |
| Clock-pin slew | <= 60 ps at TT | 59.6 ps | met, 0.4 ps inside |
| Slew, capacitance, fanout | Liberty and SDC limits | electrical check passes | met |
| Instance count | 61,000 planned (synthesised at P = 16) | 61,536 synthesised; 66,321 placed cells, 864 of them spare | met |
| SLVT share | <= 25% of cells | 5.98% of 66,321 cells (`make check-vt-final`) | met |
| Outline | about 5:1, 52% start; die area <= 33,091 um2 | die 382.860 x 86.400 um = 33,079 um2, release 1.3's | met |
| Floorplan and scan targets | pin sides, macro orientation, rows after halos, stacked-macro gap, revision tie pairs, 16 chains | `make check-floorplan` passes; 16 chains flushed in 969 cycles, spare flops among them (`make scan-flush-final`) | met |
| Routing | M1 to M7, no overflow, clean | routing check passes, 0 router markers | met |
| Static IR drop | <= 3% per rail | 2.39% (16.7 mV), fed at the M7 strap ends, with the command's macro power | met |
| Power | reported | 73.3 mW at TT on the workload | reported |
| DRC | clean | 0 judged markers (seed 1) | met |
| LVS | clean | passes (the kit has no device extraction; metal and vias traced) | met |
| Port arcs of the views | as the interface specification | 20 ports agree at SS, TT and FF (`make check-port-arcs`) | met |
| Four-state reset run | no unknown control output | passes (`make fourstate`) | met |
| Revision byte | 0x02 from the tie drivers | passes (`make check-revision`) | met |
| Coverage | 90% of lines and branches | 99.84% of lines, 99.57% of branches | met |
| Mutants | sign-off bars | 30 of 30, control 19 of 20 (survivor 105, `runs/index.rst`, section 4) | met |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this design: only its SIGNOFF PASS counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), OpenROAD, Yosys, OpenSTA,
Verilator, Icarus Verilog, KLayout and its Python module (`$PYTHON_EXE`) for
the GDS and the layout picture, and Debian's `rumur` for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants`, and beside it the flow through global placement (without its timing-driven pass, which only the full flow needs), the floorplan, scan, track-share and column-crossing checks on that database, `signoff run --early` on it, and `make reset-values` |
| `make bench` | the testbench's twelve runs on the RTL through `signoff` |
| `make reset-values` | a bench of its own that reads ID and DEFAULT_RANGE and checks every generation word of the sweep after power-up and after a core reset |
| `make gplace`, `make place`, `make cts`, `make grt` | the flow into `build/coronet_ce/` through global placement, placement, clock tree or global route |
| `make route hold eco clock final handoff` | pin access and detailed route, the hold stage (hold buffers and larger clock leaf drivers where needed, then a route of the whole design on the updated guides), the metal-free ECO (Vt swaps), the clock leaf stage (Vt swaps of clock leaf drivers), fill, GDS and hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode in `build/coronet_ce/handoff/`, listed in its SHA256SUMS) |
| `make layout-picture` | the routed layout picture from the GDS (`runs/routed_layout.png`) |
| `make floorplan-picture` | the floorplan picture of this page from the final database |
| `make signoff` | every stage to GDS, the hand-off views, the IR feed points written from the build's grid and checked against the final database, `signoff run` and beside it the project's own checks (`SIGNOFF_FLAGS=--record` for a closing run) |
| `make power-sources`, `make power-sources-check` | the configuration's IR feed points written from the grid database, and checked against the final database |
| `make checks`, `make checks-bad` | SLVT share, four-state reset run and scan flush; and each of them, the column-crossing count, the floorplan check (turned macro, abutting banks, rows cut by the halos, a revision tie cell removed or moved away), the feed-point check and the base checksum (one cell moved) on a bad input, which must fail |
| `make reset-random` | the bench's reset tests from random register and memory contents, each entry of a flop array drawn on its own, six seeds, assertions on |
| `make check-macro-access` | the router's own pin access on every macro pin of the placed design |
| `make check-crossings` | the nets that cross each macro column against its free M6 tracks |
| `make placed-picture` | the placed picture (`runs/placed.png`) from the placement database |
| `make base-checksum`, `make base-checksum-check` | checksums of the final database's instances, outline and pins, and wires written to `runs/base_checksum.txt`, or compared with it |
| `make check-port-arcs` | the hand-off Liberty views' port arcs against the interface specification |
| `make top-access LEF=...` | a test top that places the block at 0, 8, 16 and 24 nm off the track grid and routes to every pin |
| `make changed-cones CHANGED=...`, `make check-revision`, `make gds-layers` | registers whose cones differ between two netlists, the revision byte read from the tie drivers, the GDS layers that differ between two layouts |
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

`signoff/pending` is empty. Weaknesses on record:

- When a reset pin falls between edges n-1 and n, the ports are low from
  edge n+3, as before the fix, and the domain is now in reset from edge n+2,
  one cycle later than before. Closing the ports one edge earlier would need the first synchronizer stage to clear the
  port registers, which the crossings check forbids and which could carry a
  metastable value to the ports (`runs/release_1_5.rst`, section 2).
- Mutant 105 of release 1.5's draw (the core reset of the pending second
  word of a CFG_DATA) survives. It shows only after a core reset of one
  clk_core cycle, shorter than the 40 ns that the interface requires; the
  test cfg_data_reset catches the same fault written by hand
  (`runs/index.rst`, section 4).
- Hold at FF keeps +3.4 ps of margin at sign-off, short of the +10 ps aimed at.
- The detailed route of run 35 left a hold miss on a scan input's port path
  that no Vt swap could mend. The hold stage mends such misses with buffers,
  and then routes the whole design again on the updated global route, since
  routing only the changed nets on the routed database stopped on scan-enable
  pins of untouched nets (DRT-1231). That second route costs about 30 minutes.
- Clock-pin slew and port skew are repaired after the route by the hold stage
  (one leaf driver one size larger) and the clock leaf stage (three leaf
  drivers SLVT) in run 38, because the clock-tree stage does not aim at
  sign-off's TT slew limit or its port-register spread.
- The sign-off command adds the specified macro power (5, 3 and 2 mW) to the
  power of each macro's own view at the workload's activity (about 2.6 mW),
  so the IR-drop check loads the macros with about 53.7 mW where the
  specification gives 33 mW. The grid meets 3% under that heavier load.
- Chip-level access through the LEF reaches all 493 pins with the block on
  the chip's track grid; 8, 16 or 24 nm off it the router finds no access
  point for req_data[60], a reserved bit with no margin metal, as on releases
  1.2 and 1.3 (`runs/top_access.rst`). The integration notes require the
  block on the 0.576 um grid.
- Release 1.3's base does not rebuild exactly (run 27: the clock-tree stage
  mirrored three cells otherwise than run 22), so the metal-only change of
  release 1.4 was signed off only on the rebuilt base and not released. Its
  findings (M1 cannot be held, corner spacings against held shapes, the
  one-corner endpoint comparison) are in `runs/release_1_4.rst`.
- CI passed in 11.0 minutes on a clean clone of commit `edbcdd5` with an empty
  home folder, beside run 38's hold stage.

The recorded sign-off runs read a build made in a clean clone of the
repository, linked as build/.
