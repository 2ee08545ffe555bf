# Lyrebird-DPRX top level, fast grade (pixel clock 1.150 GHz), on the same layout
include = ["signoff/lyrebird_dprx_fast.limits.toml", "signoff/lyrebird_dprx.common.toml"]
design = "designs/lyrebird_dprx_fast.json"
patience = 4

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/lyrebird_dprx_fast.func.sdc"]

# Scan shift runs at 200 MHz in both grades
[[mode]]
name = "shift"
sdc = ["constraints/lyrebird_dprx.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lyrebird_dprx_fast.mbist.sdc"]
