set block [ord::get_db_block]

# The router stops where its last markers would take new starts. One pass that
# mends markers alone clears most of them.
finish_route

# The pin face keep-outs served the router only.
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] == "M5" } {
    odb::dbObstruction_destroy $obstruction
  }
}
