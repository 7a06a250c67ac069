# laypnr's first line of a written LEF or Liberty view ("generated-by: laypnr VERSION source=...") names the
# tool and its build, and its Liberty views carry a comment of its own on the early arcs. The views are
# committed at a release, so the hand-off replaces both with the project's own words.

proc retitle_view {path title {comments {}}} {
  set source [open $path]
  set text [read $source]
  close $source
  set first [string first \n $text]
  if {![string match "*generated-by:*" [string range $text 0 $first]]} {
    error "handoff: $path does not begin with the expected title line"
  }
  set text "$title[string range $text $first end]"
  foreach {old new} $comments {
    if {[string first $old $text] < 0} {
      error "handoff: $path lacks the comment '$old'"
    }
    set text [string map [list $old $new] $text]
  }
  set sink [open $path w]
  puts -nonewline $sink $text
  close $sink
}

proc retitle_lef {path title} {
  retitle_view $path "# $title"
}

proc retitle_liberty {path title early_arcs} {
  retitle_view $path "/* $title */" [list "/* Early times stand in the groups with an sdf_cond. */" "/* $early_arcs */"]
}
