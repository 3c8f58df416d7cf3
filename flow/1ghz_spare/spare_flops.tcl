# SPARE FLOPS
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  $inst setDoNotTouch 1
  incr held
}
puts "Spare flops held after the tree: $held"

source $::env(SPARE_CTS_HOOK)
