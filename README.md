# Coronet-CE

Coronet-CE is the connection-setup engine of an AI-cluster NIC. It turns connect
requests from the transport engine into 256-bit open descriptors: a four-way,
256-set route cache, path selection against a port-health vector, a connection-ID
and sequence allocator, a pending-open table for misses, and a control-plane
stream from the fabric manager that fills and updates routes. The block is one
flat level, `coronet_ce`, on ASAP7 with metal layers M1 to M7 only, at 900 MHz
at SS, with eight SRAM macros.

![Trial placement](runs/trial_placement.png)

The picture is the trial placement (data macros along the north edge, tag,
generation and connection macros along the south edge, flops in orange and
other cells in blue), drawn by `scripts/layout_boxes.tcl` and
`scripts/layout_picture.py`.

**Status: not signed off.** The design is built and checked through placement.
Clock tree, routing, GDS and the full sign-off run have not been done yet.

## Targets and measured results

Simulation figures are from commit `96834cf` (`make bench`); layout figures
are from run 3 in `runs/index.rst`, the CI script on a clean clone of commit
`afbee72`, whose RTL differs from `96834cf` only in the load enables of the
replicated address registers. Figures that rest on the SRAMs' typical-only Liberty are
estimates.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Sustained workload | >= 0.75 requests per cycle | 0.8664 (FIGURE req_per_cycle, P = 32) | met in RTL simulation |
| Hit latency | <= 8 cycles | 7 (FIGURE hit_latency_cycles) | met in RTL simulation |
| clk_core 900 MHz at SS | setup slack >= 0 | -37.1 ps WNS, -3.6 ns TNS at placement (run 3, afbee72, estimate) | open |
| clk_cp 400 MHz at SS | setup slack >= 0 | +616 ps at placement (run 3, estimate) | open |
| Hold at SS and FF, 8 ps | hold slack >= 0 | not run (no clock tree yet) | open |
| Port budgets | 445 / 610 / 1200 ps | constrained, early check passes; slack after tree not run | open |
| Instance count | about 48,000 placed | 69,921 placed cells without taps, 72,544 with taps (run 3) | open, see runs |
| SLVT share | <= 25% of cells | not measured yet | open |
| Outline | about 5:1, 52% start | 415.3 x 85.3 um die (4.9:1), 52% at floorplan, 55% after placement (run 3) | met at floorplan |
| Floorplan and scan targets | pin sides, macro orientation, 16 chains | `make check-floorplan` passes on run 3 | met |
| Grid track share | M6 <= 10%, M7 <= 20% | M6 7.97%, M7 15.08% (`make check-tracks`, run 3) | met |
| Static IR drop | <= 3% per rail | not run | open |
| DRC, LVS, antennas | clean | not run | open |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this design: only its SIGNOFF PASS counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`, synthesis only), OpenROAD, Yosys, OpenSTA,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) for the
layout picture, and Debian's `rumur` for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench,mutants`, the flow through placement, the floorplan and track-share checks, and `signoff run --early` on the placed database |
| `make bench` | the testbench's twelve runs on the RTL through `signoff` |
| `make place` | platform, synthesis, floorplan, grid, scan and placement into `build/coronet_ce/` |
| `make model` | the Murphi protocol models (outside CI) |
| `tests/unit/run.sh` | unit tests of the periphery modules |

`build/` may be a link to a folder outside the checkout. Each flow stage is
redone only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the block specification, floorplan and clocking
- `doc/interface.rst`: ports, word formats, messages, ordering and reset rules
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: integration notes
- `runs/index.rst`: the runs table and a record of each deciding run

## Open items

The protocol models in `model/` pass `make model` (messages 3.9 million
states in 67 s, pipeline 23.2 million states in 185 s; `doc/protocol_model.rst`).
The message model shows that the reset rules as specified can lose a
CFG_READ answer at a core reset or a CFG_DATA at a control-plane reset, and
that a queued message can precede the cp_reset notice. The model checks the
fixes, but the specification and the RTL do not carry them yet.

The pending list (`signoff/pending`) holds what sign-off would fail today.
Beyond it, the main open work is the clock tree, routing, GDS and a full
sign-off run; the instance count, which is far above the planned 48,000; and
better tests for the nine surviving mutants listed in `runs/`.
