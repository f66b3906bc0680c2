# macro keep-out, read by the macro placement and by the placement check
# The pin side gets 9 um. With 6 um the detailed route left about 500 markers at the pin edge of an IFFT
# fakeregfile_128x64, where a crowded channel pushed the pin-access wires inward onto the ends of the
# macro's own M4 supply bars.
set macro_pin_channel 9.0
set macro_halo 1.0
