# Tile view for the top

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_db $::env(TILE_DATABASE)

# Write the tile's real shapes near its edges and close the rest
# Edge detail wider than 0.5 um showed the tile's own supply shapes, on which
# the top's M6 to M7 vias broke the cut spacing.
write_abstract_lef -bloat_factor 1 -edge_detail 0.5 $::env(TILE_LEF_OUT)
puts "tile_view: wrote $::env(TILE_LEF_OUT)"
