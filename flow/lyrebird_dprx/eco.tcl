# Top level ECO edits

# Resize and swap cells on the paths that still miss setup, without new
# buffers, so that the placement around them holds
repair_timing -setup -sequence "sizeup,swap" -setup_margin $setup_margin_ps -skip_buffering
