# Pixel period missing

# Rename the pixel period's parameter
s/localparam real PIX_PERIOD_NS = /localparam real PIXEL_PERIOD_NS = /
