include = ["signoff/biobio_sam.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# Every tool's time-out is multiplied by this. The timing audit of a whole
# run searches from each of the 1,357 port bits twice a mode, which took
# 192 and 201 minutes in release 1.1's run, alone on the machine. 5 gives
# it 300 minutes. Shared with other work, the audit did not end in that.
patience = 5

[vars]
build = "build"

[files]
synth = "$build/synth/biobio_sam.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

# The seven-metal platform that the layout was made with
[platform]
lef = ["$build/platform/lef/asap7_tech_7m.lef", "$build/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$build/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "$build/platform/lef/fakeram7_128x64.lef"]
gds = ["$build/platform/gds/asap7sc7p5t_28_R_220121a.gds", "$build/platform/gds/asap7sc7p5t_28_L_220121a.gds", "$build/platform/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Scan chain ends in functional mode: half the period on each side, as the SDC gives them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and scan ports take the same driver and load as the interfaces
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_agent_ingress.write_pointer_gray", "u_ingress_fifo_read.read_pointer_gray"]
reason = "Gray pointers of the ingress FIFO, one bit changing per push or pop, into two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_mesh_n"]
to = ["u_mesh_reset_sync.u_first", "u_mesh_reset_sync.u_second"]
reason = "outside pin, asserted asynchronously and released through the mesh reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_agent_n"]
to = ["u_agent_reset_sync.u_first", "u_agent_reset_sync.u_second", "u_fifo_reset_sync.u_first", "u_fifo_reset_sync.u_second"]
reason = "outside pin, released through the agent reset synchronizers on both clocks"

[[crossing]]
scheme = "reset"
from = ["fifo_reset"]
reason = "the read half's reset state, a level held for many cycles, synchronized back into clk_agent to hold ready low"

[[crossing]]
scheme = "qualified"
from = ["u_agent_ingress.g_word[*].word"]
to = ["u_ingress_fifo_read.s1_flit"]
reason = "FIFO words, read only once the synchronized write pointer announces them"
