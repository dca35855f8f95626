# Routing of layout edits
# The layout tool places and routes only what an edit changed, once a session
# is open before the edits.
proc open_edits {} {
  follow_edits
}

proc route_edits {extract_args} {
  set result [follow_edits -detailed -extract_args $extract_args]
  global_route -end_incremental
  return $result
}
