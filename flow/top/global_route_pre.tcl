# The tree builder gives its nets a double-spacing rule. With every clock sink of the band
# on it, global routing spent half an hour in overflow iterations and then dropped the rule
# net by net (GRT-0273), so only the trunk and H-tree keep theirs.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "global route: non-default rule taken off $cleared tree builder nets"
