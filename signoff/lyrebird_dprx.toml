# Lyrebird-DPRX top level, standard grade (pixel clock 1.045 GHz)
include = ["signoff/lyrebird_dprx.limits.toml", "signoff/lyrebird_dprx.common.toml"]
design = "design.json"
patience = 4

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/lyrebird_dprx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lyrebird_dprx.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lyrebird_dprx.mbist.sdc"]
