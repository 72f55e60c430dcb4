read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# FIRST SOUTH CHANNEL CLUSTER
set cluster ""
set in [open $::env(SPARE_LIST)]
while {[gets $in line] >= 0} {
  if {![string match "#*" $line] && [lindex $line 6] eq "south_channel"} {
    set cluster [lindex $line 5]
    break
  }
}
close $in
if {$cluster eq ""} {
  error "no south channel cluster in $::env(SPARE_LIST)"
}

# ITS CELLS REMOVED
foreach name [list spare_${cluster}_low spare_${cluster}_high] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match "spare_${cluster}_*" [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "cluster $cluster has no cells"
}
puts "removed $removed cells of cluster $cluster"
write_db $::env(BAD_DB)
