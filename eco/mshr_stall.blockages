# M4 kept from the changed nets in the routing of the 1.5.1 bank, in um. Each box covers a line end that the 1.5
# routing, or a routing with the boxes above it, left beside a line end of a held net on the adjacent track with a
# parallel run under 44 nm (M4.S.5), where no extension along the track clears the deck's rules.
M4 150.300 18.520 150.480 18.560    _04813_ at (150.400, 18.540), a held net's end 77 nm west on its own track
M4 149.550 21.070 149.720 21.100    _15315_ at (149.644, 21.084), the place of the 1.5 routing
M4 150.400 22.410 150.560 22.446    _04813_ at (150.506, 22.428) after the first box, a held net's end 59 nm east
