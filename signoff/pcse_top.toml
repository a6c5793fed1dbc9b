# The bump sources come from the top's floorplan by make top-bumps, and the committed copy must equal the built one
include = ["signoff/pcse_top.limits.toml", "signoff/pcse_top_bumps.toml"]
design = "design.json"
patience = 3

# The engine's views and sign-off report, and the top's build folder. A copy of a finished top can be judged
# with -D while the next pass builds.
[vars]
engine_views = "build/views"
engine_judged = "build/signoff/pcse_engine/report.json"
top_work = "build/orfs_top"

[files]
synth = "$top_work/results/asap7/pcse_top/base/1_2_yosys.v"
odb = "$top_work/results/asap7/pcse_top/base/6_final.odb"
gds = "$top_work/results/asap7/pcse_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcse_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcse_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pcse_top_capture.sdc"]

# Ports that the locked limits leave open: the ready and error outputs share the corrected-data output budget, dout_ready the data-in budget
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "pcse_engine"
lef = "$engine_views/pcse_engine.lef"
gds = "$engine_views/pcse_engine.gds"
lib = { slow = "$engine_views/pcse_engine_slow.lib", typical = "$engine_views/pcse_engine_typical.lib", fast = "$engine_views/pcse_engine_fast.lib" }
report = "$engine_judged"

# The bench list in design.json holds the twelve runs that sign-off allows, so four more runs of the same
# testbench stand here as extra benches. threshold_equal and relocate each check one rule of
# dout_over_threshold on chosen sectors. stalled_delivery checks that a locator waiting at an engine whose
# staging register is full holds back no other engine's locator, and reset_ready checks that neither input
# takes a beat once the reset has reached the top's logic. Each of the twelve listed runs checks a property
# that no other run reaches (workload for the throughput figure, reset and backpressure with two seeds each
# for their random timing). Coverage and mutants run the extra benches, but the bench check and a release run
# do not, so the engine's configuration, whose bench is this testbench, keeps threshold_equal, relocate and
# stalled_delivery in its own list as well.
[[extra_bench]]
top = "pcse_top_tb"
files = ["tb/pcse_top_tb.sv"]
plusargs = ["+test=threshold_equal +seed=1", "+test=relocate +seed=1", "+test=stalled_delivery +seed=1",
            "+test=reset_ready +seed=1"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[rebuilt]]
committed = "signoff/pcse_top_bumps.toml"
built = "$top_work/pcse_top_bumps.toml"

# The raw reset enters the top's two-register synchronizer, which test mode bypasses
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and reaches only the synchronizer pcse_reset_sync in functional mode"

# In functional mode the scan inputs reach only scan multiplexers held to D, which the engine views can't show
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_engine*.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in functional mode, so an engine's scan inputs select nothing; the top's bench changes every scan input each cycle of its functional runs"
