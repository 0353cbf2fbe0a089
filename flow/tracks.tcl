# routing tracks on the cells' grid: 0.48 across and 0.42 along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# TopMetal1 at width plus spacing (1.64 + 1.64 um): on the technology's pitch of 2.28 um a wire
# that jogs to the next track breaks the spacing to its own net, which the router does not clear
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
