# Lyrebird-DPRX memory BIST mode, fast grade, pixel clock 1.150 GHz

# The pixel period is the only difference between the grades.
set grade_pix_period 869.5
source [file join [file dirname [info script]] lyrebird_dprx.mbist_mode.sdc]
