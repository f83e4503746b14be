# coronet_ce_eco1.limits.toml: Coronet-CE sign-off limits for the first
# metal-only change on the release 1.3 base. The specification's targets, the
# same as those of the base design. The implementation's paths, modes' SDC
# files, frozen start and kept items belong in signoff/coronet_ce_eco1.toml.

kind = "block"
kit = "asap7"

# Planned size: synthesized cells at a pending-table depth of 16, the depth
# nearest the first estimate of 48,000 instances (61,000 after trial synthesis)
cells = 61000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power for IR-drop analysis
[power.macro_mw]
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0
fakeram7_256x32 = 2.0

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_cp"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets in the functional mode
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "health_*"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "cpin_*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "cpout_*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

# Throughput of the workload run and uncontended hit latency
[[goal]]
figure = "bench_req_per_cycle"
min = 0.75

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# Outline at RTL freeze: 52% starting utilization, about 5:1
[[goal]]
figure = "die_area_um2"
max = 33091
