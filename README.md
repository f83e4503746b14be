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
from the final database of run 18 by `make floorplan-picture`; release 1.3
keeps it, 0.216 um longer (382.860 x 86.400 um). Every SRAM macro stands in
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
routed metal of run 18.

**Status: release 1.3 signed off (SIGNOFF PASS); release 1.4, the first
metal-only change, not released.** Release 1.3 adds 54 groups of spare
cells (864 cells) and a metal-programmable revision byte, the one RTL change
since the freeze, for a later change in metal and via layers only. It is
built from RTL to GDS, with hand-off views, in run 22, a clean build in a
clone of the repository whose stages ran on the inputs of commit `d3e9ec8`.
Its recorded whole sign-off run 23 (`runs/signoff_run22.rst`) ends **SIGNOFF
PASS** with 28 checks passed and none pending, and every project check of
`make signoff` passes. **Release 1.3** is commit `dcb2eea`, on which `signoff
run --release` (run 24) also ended SIGNOFF PASS with 29 checks passed, the
record check among them (`runs/release_1_3.rst`, with the base checksums of
`runs/base_checksum.txt`). **Release 1.2** is commit `1714551`
(`runs/release_1_2.rst`, SIGNOFF PASS), **release 1.1** is commit `3021adf`
and **release 1.0** is commit `ceb42dc`. **RTL freeze** is declared as of
commit `25a6ece` (`doc/specification.rst`, section 14).

Release 1.4 (`runs/release_1_4.rst`, specification section 15) sets the
revision to 0x02 and DEFAULT_RANGE's reset value to 12 by a patch in `eco/`
and a script on the rebuilt base, signed off by its own configuration,
`signoff/coronet_ce_eco1.toml`. The rebuild of release 1.3's base (run 27)
does not repeat it: the clock-tree stage's mirroring step turned three cells
otherwise than in run 22, and the final database's instance checksum differs
from the release record, so `make` stops before the change. The rebuilt base
itself signs off (`signoff run --release`, run 30: SIGNOFF PASS, 29 checks).
The change was made on the rebuilt base as a named trial (run 32,
`ECO1_ON_REBUILT_BASE=1`): two spare gates and two tie connections, 11
changed nets and three released neighbours rerouted on M2 to M6, no cell
added, moved or resized, 11 masks (M1 to M6, V1 to V5) against run 27.
Its recorded sign-off run 33 ends **SIGNOFF PASS** for `coronet_ce_eco1`
with 29 checks passed, the frozen check holding base layers, placement,
clock tree, pins, pin order, outline, V6 and M7 against run 27, and every
project check of `make eco1-signoff` passes. `signoff run --release` on it
(run 34, commit `6624b21`) also ends SIGNOFF PASS with 30 checks, the record
check among them. It is a metal-only change of run
27's base, not of release 1.3's masks, so it is not named a release. The
figures of this page and of the integration notes' port-arc, IR-drop and
clock-arrival tables are from commit `3cf8a95` (runs 27 to 34) where they
concern the change, and from runs 22 to 24 where they concern release 1.3.

## Targets and measured results

Sign-off figures are from `signoff run --record` of run 23 (the design of run
22; figures in `runs/signoff.csv`) and, where the record holds none, from
`signoff run --release` of run 24 on the same build. Flow figures are from
run 22. Paths that touch the SRAMs rest on their typical-only timing views and
are estimates, as the command notes. Route-dependent slacks move by a few
picoseconds between rebuilds, since global route repeats exactly and detailed
route may not; release 1.3's routed base made no Vt swap after the route.

| Target | Requirement | Measured (runs 22 to 24) | Status |
|---|---|---|---|
| Sustained workload | >= 0.75 requests per cycle | 0.8651 (FIGURE req_per_cycle, P = 16) | met in RTL simulation |
| Hit latency | <= 8 cycles | 7 (FIGURE hit_latency_cycles) | met in RTL simulation |
| clk_core 900 MHz at SS | setup slack >= 0 | +23.5 ps (func SS, path selection into the sequence split); shift SS +201.3 ps | met |
| clk_cp 400 MHz at SS | setup slack >= 0 | included in the slack check, which passes in both modes | met |
| Hold at SS, TT and FF | hold slack >= 0 | +14.3 ps SS, +15.5 ps TT, +3.6 ps FF | met, thin at FF (see open items) |
| Port budgets and skew | 445 / 610 / 1200 ps, port registers within 5% of the period | clk_core port registers within 37.7 ps of their mean at SS, 35.4 ps at FF (limit 55.6) | met |
| Clock-pin slew | <= 60 ps at TT | 56.5 ps | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst slew 308 ps at SS (limit 320) | met |
| Instance count | 61,000 planned (synthesised at P = 16) | 60,965 synthesised; 66,100 placed cells after the tree and repair, 864 of them spare | met |
| SLVT share | <= 25% of cells | 5.53% of 66,100 cells (`make check-vt-final`) | met |
| Outline | about 5:1, 52% start; die area <= 33,091 um2 | die 382.860 x 86.400 um = 33,079 um2 (4.43:1, the nearest to 5:1 with the macros unturned) | met |
| Floorplan and scan targets | pin sides, macro orientation, rows after halos, stacked-macro gap, revision tie pairs, 16 chains | `make check-floorplan` passes; 16 chains flushed in 969 cycles, spare flops among them (`make scan-flush-final`) | met |
| Macro columns | nets crossing each column within its free M6 tracks | 37, 562 and 788 of 1,220 over the tag, ways 0/1 and ways 2/3 at placement (`make check-crossings`) | met |
| Grid track share | M6 <= 10%, M7 <= 20% | M6 7.85%, M7 18.52% (`make check-tracks-final`) | met |
| Routing | M1 to M7, no overflow, clean | global route overflow 0; routing check passes | met |
| Static IR drop | <= 3% per rail | 2.40% VDD (16.8 mV), 2.36% VSS (16.5 mV), fed at the M7 strap ends, with the command's macro power (see open items) | met |
| Power | reported | 73.3 mW at TT on the workload | reported |
| DRC | clean | 0 judged markers (seeds 1, 2 and 3) | met |
| LVS | clean | passes (the kit has no device extraction; metal and vias traced) | met |
| Macro pin access | every macro pin reached by the router | 1,549 planar access points (`make check-macro-access`) | met |
| Port arcs of the views | as the interface specification | 20 ports agree at SS, TT and FF (`make check-port-arcs`, part of `make signoff`) | met |
| Four-state reset run | no unknown control output | passes (`make fourstate`) | met |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.6% of branches | met |
| Mutants | sign-off bars | passes (`runs/reset_and_mutants.rst`, section 7) | met |
| Base checksums | release 1.4 rebuilds release 1.3's base | instances, outline and pins, and wires of run 22's final database in `runs/base_checksum.txt` (`make base-checksum-check`) | recorded |

The first metal-only change, `coronet_ce_eco1`, is judged against its own
targets on the rebuilt base (runs 27 to 33, `runs/release_1_4.rst`):

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Rebuilt base equals release 1.3 | instance and outline checksums of `runs/base_checksum.txt` | outline equal; instances differ (526,527 against 526,497), from the clock-tree stage's mirroring in run 27 | open |
| Function of the change | ID 0x43450002, DEFAULT_RANGE 12 after reset, range 12 in every generation word | `make eco1-test` passes on the patched copy and fails on release 1.3's RTL with the 10 expected lines | met |
| Sign-off of the change | SIGNOFF PASS with the base's limits | run 33: SIGNOFF PASS, 29 checks; drc also under seeds 2 and 3; every project check of `eco1-signoff` passes; run 34 (`--release`): SIGNOFF PASS, 30 checks | met on run 27's base |
| Cells | none added, removed, moved or resized | 0, 0, 0, 0 (frozen check, instance checksum equal to run 27's) | met |
| Nets rerouted | recorded | 14 (11 changed, 3 released neighbours); no clock net | recorded |
| Masks | as few as the route allows | 11 (M1 to M6, V1 to V5); V6, M7 and every base layer equal to run 27's | recorded |
| Timing against the base | every endpoint at SS, TT and FF | worst setup, hold and clock-pin slew unchanged; the changed D inputs keep 203 ps of setup at SS; clock pins move by 0.08 ps at most | met |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this design: only its SIGNOFF PASS counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), OpenROAD, Yosys, OpenSTA,
Verilator, Icarus Verilog, KLayout and its Python module (`$PYTHON_EXE`) for
the GDS and the layout picture, and Debian's `rumur` for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants`, and beside it the flow through global placement (without its timing-driven pass, which only the full flow needs), the floorplan, scan, track-share and column-crossing checks on that database, `signoff run --early` on it, and the first metal-only change's patched bench, its test and its test on release 1.3's RTL (`make ci-eco1`) |
| `make bench` | the testbench's twelve runs on the RTL through `signoff` |
| `make gplace`, `make place`, `make cts`, `make grt` | the flow into `build/coronet_ce/` through global placement, placement, clock tree or global route |
| `make route eco final handoff` | pin access, detailed route, the metal-free ECO, fill, GDS and hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the SDC of each mode in `build/coronet_ce/handoff/`, listed in its SHA256SUMS) |
| `make layout-picture` | the routed layout picture from the GDS (`runs/routed_layout.png`) |
| `make floorplan-picture` | the floorplan picture of this page from the final database |
| `make signoff` | every stage to GDS, the hand-off views, the IR feed points written from the build's grid and checked against the final database, `signoff run` and beside it the project's own checks (`SIGNOFF_FLAGS=--record` for a closing run), then the same for the metal-only change |
| `make power-sources`, `make power-sources-check` | the configuration's IR feed points written from the grid database, and checked against the final database |
| `make checks`, `make checks-bad` | SLVT share, four-state reset run and scan flush; and each of them, the column-crossing count, the floorplan check (turned macro, abutting banks, rows cut by the halos, a revision tie cell removed or moved away), the feed-point check and the base checksum (one cell moved) on a bad input, which must fail |
| `make reset-random` | the bench's reset tests from random register and memory contents, each entry of a flop array drawn on its own, six seeds, assertions on |
| `make check-macro-access` | the router's own pin access on every macro pin of the placed design |
| `make check-crossings` | the nets that cross each macro column against its free M6 tracks |
| `make placed-picture` | the placed picture (`runs/placed.png`) from the placement database |
| `make base-checksum`, `make base-checksum-check` | checksums of the final database's instances, outline and pins, and wires written to `runs/base_checksum.txt`, or compared with it |
| `make check-port-arcs` | the hand-off Liberty views' port arcs against the interface specification |
| `make top-access LEF=...` | a test top that places the block at 0, 8, 16 and 24 nm off the track grid and routes to every pin |
| `make eco1-source`, `make eco1-test`, `make eco1-test-base` | the patched copy of the first metal-only change in `build/coronet_ce_eco1/src/`, and its test on the copy (passes) and on release 1.3's RTL (must fail) |
| `make eco1-synth`, `make eco1`, `make eco1-final`, `make eco1-handoff` | the change: synthesis of the patched copy, changed cones, base comparison, the connections on spares and ties, the held-net route and splice, fill, GDS and views in `build/coronet_ce_eco1/` (`ECO1_ON_REBUILT_BASE=1` goes on after a differing base as a named trial) |
| `make eco1-signoff`, `make eco1-record` | the change's sign-off run and project checks; its checksums, GDS mask list and endpoint-by-endpoint timing against the base |
| `make signoff-base` | the base's part of `make signoff` |
| `make changed-cones`, `make check-revision`, `make gds-layers` | registers whose cones differ between two netlists, the revision byte read from the tie drivers, the GDS layers that differ between two layouts |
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

- Hold at FF has 3.6 ps of margin against the +10 ps that release 1.3 aimed
  at. The clock gates' own feeds removed the descriptor FIFO's late clocks
  (clk_core's spread at FF 92.1 to 56.4 ps), but detailed routing still took
  9.0 ps of the 12.6 ps that global route left, now on the tag SRAM's inputs,
  whose clock pin hangs on a far-sink copy of its leaf driver and arrives
  43.9 ps after the launching register (`runs/signoff_run22.rst`). A 25 ps
  hold margin at global route found 9,785 endpoints under it and was stopped.
  The fix lies in the clock tree and needs a new base, so the metal-only
  change inherits it (+3.8 ps on the rebuilt base). The ECO made no Vt
  swap, as intended. A further change to the clock-tree stage (far-sink
  copies fed from the nearest net of their tree) was tried on run 18's
  placement only and ended at +1.5 ps FF after detailed route; it is not in
  the flow.
- Clock-pin slew at TT is 56.5 ps against 60 ps, up from 49.0 ps in release
  1.2.
- The placer put the ID allocator and path selection in each other's bays on
  release 1.3's first netlist. The global placement now starts from an
  initial placement with the named cells of the units east of ways 0 and 1
  held in their planned bays, which keeps them there (788 nets over ways 2
  and 3), but the placement remains sensitive to small netlist changes.
- The sign-off command adds the specified macro power (5, 3 and 2 mW) to the
  power of each macro's own view at the workload's activity (about 2.6 mW),
  so the IR-drop check loads the macros with about 53.7 mW where the
  specification gives 33 mW. The grid meets 3% under that heavier load.
- Chip-level access through release 1.3's LEF reaches all 493 pins with the
  block on the chip's track grid; 8, 16 or 24 nm off it the router finds no
  access point for req_data[60], a reserved bit with no margin metal, as on
  release 1.2 (`runs/top_access.rst`, `make top-access` fails for that
  reason). The integration notes require the block on the 0.576 um grid.
- Release 1.3's base does not rebuild exactly. In run 27 (a clean clone, 8
  threads) synthesis, floorplan, grid, scan and placement repeat byte for
  byte, but the clock-tree stage's optimize_mirroring mirrored 24,566 cells
  against 24,567 in run 22 from the same wire length, three cells end in
  another orientation, and the repairs of global route diverge from there
  (526,527 instances against 526,497). The base's post-route step swapped no
  cell in either run. `make` therefore stops before the change, and release
  1.4 is not released. No base script was edited; a base that rebuilds
  exactly is left for a decision (`runs/release_1_4.rst`, section 4).
- The change cannot hold M1 in its frozen layers: every reconnected pin takes
  a new V1 via whose enclosure is on M1. It is routed on M2 to M6, so V6 and
  M7 are held, and 11 masks change. The scratch route sees held nets as
  special shapes and checks no corner spacing against them, so the router's
  rule check runs after each splice and releases the held nets that it names
  (run 29 failed routing before that check existed). The unused tie cell of
  each revision bit has no net, so release 1.3's route could run other nets
  over its pin, and the change then has to release them (`_018219_` in the
  trial on run 22's database; on run 27 the pin was free).
- The endpoint comparison reads one corner to a session with the SDC's port
  delays but without sign-off's port drivers and modes. Its worst FF hold
  entries start at ports (the scan input of scrub_interval[1], 0.55 ps in
  the base and 0.53 ps in the change), while at the tag SRAM's wd_in[12] it
  reads +3.80 ps as sign-off does. The port drivers are the likely cause of
  the difference, not verified.
- The cone comparison by function rests on 8,192 random patterns, and 1,581
  matching pins take one value on fewer than 16 of them; the sign-off
  equivalence proof covers the whole netlist.
- CI passed in 17.8 minutes on a clean clone of commit 14f439a with an empty
  home folder, beside the base rebuild's detailed route and an early sign-off
  run, and in 19.4 minutes at commit 6da3d1c at the lowest priority beside the
  change's release run.

The recorded sign-off runs read a build made in a clean clone of the
repository, linked as build/.
