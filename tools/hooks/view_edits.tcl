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

# laypnr's timing model derates its setup and hold checks but writes the clock-to-output delays bare, so a top
# that reads the view without derating it would see every output some 5 % early. The delay tables of the
# clock-to-output arcs are scaled by the block's own derates: early in the groups with an sdf_cond, where laypnr
# puts the earliest delays, and late in the others. Transitions, checks and the clock tree's paths stay as
# written, since the top's clock tree wants the latter nominal.
proc derate_output_arcs {path early late} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set factor ""
  set scaling 0
  set tables 0
  set comments 0
  set scaled {}
  foreach line $lines {
    switch -regexp -- $line {
      {^\s*timing\(\) \{} { set factor "" }
      {^\s*comment : "";} {
        set line "  comment : \"clock-to-output delays and checks carry the derates $early early and $late late\";"
        incr comments
      }
      {timing_type : (rising_edge|falling_edge|combinational);} { set factor $late }
      {sdf_cond : } { if {$factor ne ""} { set factor $early } }
      {timing_type : } { set factor "" }
      {^\s*cell_(rise|fall)\(} {
        set scaling [expr {$factor ne ""}]
        incr tables $scaling
      }
      {^\s*\}} { set scaling 0 }
    }
    if {$scaling && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head values tail]} {
      set line $head[join [lmap value [split $values ,] {format %.3f [expr {$value * $factor}]}] ,]$tail
    }
    lappend scaled $line
  }
  if {!$tables || $comments != 1} {
    error "handoff: [file tail $path] has $tables delay tables to derate and $comments empty library comments"
  }
  set file [open $path w]
  puts -nonewline $file [join $scaled \n]
  close $file
  return $tables
}
