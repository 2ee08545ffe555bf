# Pixel period set twice

# Repeat the pixel period's line
/localparam real PIX_PERIOD_NS = /p
