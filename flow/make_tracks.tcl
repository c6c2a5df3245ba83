# Routing tracks

# Put Metal1 to Metal5 on the cells' own grid, the 0.48 um site in x and a
# ninth of the 3.78 um row in y. The platform's tracks miss it, which slows
# the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
