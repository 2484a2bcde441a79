# Bukhara-TRE sign-off configuration

include = "signoff/bukhara_tre.limits.toml"
design = "design.json"

# the whole design is tested here, so the long-run timeouts scale up
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# SRAM macros, simulated from quiet models with the kit's read timing
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/bukhara_tre.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bukhara_tre.sdc"]
vars = { MODE = "shift" }

# scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are added after synthesis; the ports stand in the RTL"

# activity for power
[power]
workload = "test=workload"
