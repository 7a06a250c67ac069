# Incremental routing of the nets that an edit on a routed design touched

# Opens the session before the edits.
proc incremental_route_begin {} {
  follow_edits
}

# Places the changed cells, routes and extracts the changed nets, closes the session and gives the result.
proc incremental_route_finish {rules} {
  set result [follow_edits -detailed -extract_args "-ext_model_file $rules"]
  global_route -end_incremental
  return $result
}

# Mends the router's markers left on the routed design, in up to the given rounds, and gives the count left.
proc incremental_route_mend {rounds} {
  set left [finish_route]
  for {set round 1} {$round < $rounds && $left > 0} {incr round} {
    set left [finish_route]
  }
  return $left
}
