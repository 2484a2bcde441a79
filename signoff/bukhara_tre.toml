# Bukhara-TRE sign-off configuration

include = ["signoff/bukhara_tre.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# the whole design is tested here, so the long-run timeouts scale up
patience = 3

# the layout database; the flow's ECO stage runs the parasitics check on
# the routed database before the ECO with -D layout=6_route
[vars]
layout = "final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$layout.odb"
gds = "build/flow/final.gds"

# SRAM macros, simulated from quiet models with the kit's read timing. The
# layout used run-time copies of their LEFs, which add antenna gate areas
# to the input pins so that the flow protects the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/platform/sky130hd/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/platform/sky130hd/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/bukhara_tre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bukhara_tre.sdc"]

# scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are added after synthesis; the ports stand in the RTL"

# activity for power; the feed points are in signoff/power_sources.toml
[power]
workload = "test=workload,case=workload"

# crossings between clk and ring_clk: four-phase handshakes whose request
# and acknowledge pass two-stage synchronizers, and held words that the
# receiver loads only on its synchronized request or acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_config_fetch.req", "u_register_file.cfg_ack", "u_register_file.sts_ack", "u_status_push.req"]
reason = "request and acknowledge of the configuration and status handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status_push.hold"]
to = ["u_register_file.status"]
reason = "status word held from the request until the acknowledge; the ring side loads it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.cfg_hold"]
to = ["u_config_fetch.freq_step", "u_config_fetch.timing_step"]
reason = "configuration word held from the acknowledge until the request falls; the core side loads it on its synchronized acknowledge"

# lockup latches where a scan chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "dlxtn lockup latches hold the last bit of a chain for half a cycle where the chain changes clock"

# SRAM address and mask pins carry a 0.04 ns slew limit that no cell meets
[[timing.macro_pin]]
name = ["*/addr0*", "*/wmask0*", "*/addr1*"]
reason = "the kit's typical SRAM view limits these pins to 0.04 ns, below any driver's output slew; they are held to the SDC's max transition instead"
