# PREFERRED ACCESS POINTS OF EVERY CONNECTED PIN
# A dictionary from each connected pin's name to the sorted list of its preferred access points, each as x and y in
# the cell's frame and the layer, as the last pin access stored them in the database.
proc preferred_access_points {block} {
  set points [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set pin_points {}
      foreach point [$iterm getPrefAccessPoints] {
        lappend pin_points [list {*}[$point getPoint] [[$point getLayer] getName]]
      }
      dict set points [$iterm getName] [lsort $pin_points]
    }
  }
  return $points
}
