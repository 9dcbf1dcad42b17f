# Fence of one lane's elastic buffer: its Gray and binary pointers, flush handshake and the
# synchronizers between them, so that every pointer bit has the same short path to its
# synchronizer. Storage and read data stay outside, next to it.
proc fence_elastic_buffer {lane x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block "elastic_buffer_$lane"]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region "elastic_buffer_$lane"]

  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    regsub -all {\\} $name {} plain
    if {![string match "lanes\\\[$lane\\\].buffer.*" $plain]} continue
    if {![regexp {\.(write|read)_(gray|binary|flush|ack)|_sync\.|_to_(write|read)\.} $plain]} continue
    if {![[$inst getMaster] isSequential]} continue
    $group addInst $inst
    incr members
  }
  if {$members == 0} { error "fence: no pointer or synchronizer flops in lane $lane's elastic buffer" }
  puts "fence: elastic_buffer_$lane holds $members flops"
}
