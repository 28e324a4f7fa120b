# Routing tracks

# Take the pitches from the technology LEF and start every track at the die
# origin. Metal5 keeps its 0.42 um pitch because the reserved tracks are
# counted on it, and the stock 0.48 um would misplace them.
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set x_pitch [expr {[[$tech findLayer Metal2] getPitch] / double($dbu)}]
set y_pitch [expr {[[$tech findLayer Metal5] getPitch] / double($dbu)}]

foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer_name -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}

# Make the upper-metal tracks
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
