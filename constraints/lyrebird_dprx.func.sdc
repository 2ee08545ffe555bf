# Lyrebird-DPRX functional mode, standard grade, pixel clock 1.045 GHz

# The pixel period is the only difference between the grades.
set grade_pix_period 956.7
source [file join [file dirname [info script]] lyrebird_dprx.func_mode.sdc]
