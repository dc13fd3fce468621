include = ["signoff/ajaccio_bg.limits.toml", "signoff/ajaccio_bg.sources.toml"]
design = "design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ajaccio_bg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ajaccio_bg_shift.sdc"]

[platform]
lef = ["build/tech/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the scan ports carry no data in func (scan_en is 0); their budgets follow the core's
# allocation link and are at least as tight as the SDC's
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# clock-domain crossings (specification, section "Clocks and resets")
[[crossing]]
scheme = "synchroniser"
from = ["ring_req", "ring_ack", "u_slice*.u_fifo.read_gray", "u_slice*.u_fifo.write_gray", "u_reset_core_line.release_q"]
reason = "four-phase ring request and acknowledge, the staging FIFOs' Gray-coded pointers, and core_line_rst, which tells each FIFO's line side that the core side has left its reset, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_line_n", "rst_ring_n"]
reason = "each domain's reset is asserted asynchronously and released through its own two-flop release chain; a crossing reset clears from both domains' pins"

[[crossing]]
scheme = "qualified"
from = ["ring_addr", "ring_wdata", "ring_write"]
reason = "the ring holds its command until acknowledged; the core captures it through the clock gate that the synchronised request opens"

[[crossing]]
scheme = "qualified"
from = ["ring_rdata"]
reason = "the core holds the read word until the ring drops its request; the ring loads it when its synchronised acknowledge is seen"

# the early test with the shortest preamble for every head (design review, DR-25) leaves the burst
# behind a run of late heads late
[[fault]]
name = "early_test_shortest_preamble"
patch = "tests/cases/early_test_shortest_preamble.patch"
fails = "bench:run/test=reset_core,late_long"
