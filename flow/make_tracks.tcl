# Every routing layer gets the site's 0.48 um grid across and the row's 0.42 um grid
# along, so cell pins fall on tracks. The platform's own pitches miss the cells.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
