include = "signoff/pcse_engine.limits.toml"
design = "designs/pcse_engine.json"

# The database under judgement: the final one, or an earlier stage's for the checks that CI runs
# and the build folder, which a trial in a folder of its own gives with -D engine_work=...
[vars]
stage = "6_final"
engine_work = "build/orfs"

[files]
synth = "$engine_work/results/asap7/pcse_engine/base/1_2_yosys.v"
odb = "$engine_work/results/asap7/pcse_engine/base/$stage.odb"
gds = "$engine_work/results/asap7/pcse_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcse_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcse_engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pcse_engine_capture.sdc"]

# Every engine port has 0.45 ns outside the engine, with a minimum of 0 so that the engine repairs its own port hold
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x64"

# Scan flops and chains are added after synthesis by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The engine's own bench drives its ports directly: gaps inside a locator while the staging register is full,
# drains held slow while the other slot of the same SRAM is corrected, resets in mid-search, and inputs
# offered while the reset falls and rises
[[extra_bench]]
top = "pcse_engine_tb"
files = ["tb/pcse_engine_tb.sv"]
plusargs = ["+test=stalls +seed=1", "+test=stalls +seed=2", "+test=reset +seed=1", "+test=reset_ready +seed=1"]

# The queue SRAM of the top, which the engine's bench builds around it
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Sector length is fixed, so the engine counts the 64 data beats and never reads the last-beat flag that the
# top forwards with each beat. loc_last is read, since it holds the staging register's ready low.
[[allow]]
what = "unread_input"
names = ["din_last"]
reason = "the engine counts the 64 data beats; the top checks din_last"

# The strict comparison planted in the merge must fail the threshold_equal run
[[fault]]
patch = "tests/cases/strict_threshold.patch"
fails = "bench:run/test=threshold_equal,seed=1"

# The count-only flag rule of releases 1.0 to 1.3 planted in the merge must fail the relocate run
[[fault]]
patch = "tests/cases/count_only_flag.patch"
fails = "bench:run/test=relocate,seed=1"
