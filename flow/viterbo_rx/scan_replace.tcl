# Scan flops in place of the top's registers

# scan_replace fails on this kit once the power grid exists, so it runs
# here. Synchronizer stages keep plain flops and stay out of every chain:
# both stages of each reset synchronizer, and the first stage of each level
# synchronizer, which would otherwise be able to end a chain.
set block [ord::get_db_block]
set synchronizers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [$inst getName]
  if {[string match *reset_sync.* $name] || [string match *_sync.first_stage* $name]} {
    lappend synchronizers $inst
  }
}
if {![llength $synchronizers]} {
  utl::error FLW 980 "no synchronizer stage found"
}

set kept $synchronizers
foreach inst $kept {
  $inst setDoNotTouch 1
}

scan_replace

foreach inst $kept {
  $inst setDoNotTouch 0
}
utl::info FLW 981 "[llength $synchronizers] synchronizer stages kept as plain flops"
