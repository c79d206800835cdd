# Scan flops
# Every flop becomes its scan twin with the same asynchronous reset. The scan data inputs stay open until the chains
# are stitched after global placement.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

foreach register [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set select [$inst findITerm SCE]
  if {$select eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
  $select connect $scan_enable
}

# Clock gates
# The RTL already ties every gate's test enable to scan_en, so shift opens every gated clock.
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {$test_enable ne "NULL" && [$test_enable getNet] ne $scan_enable} {
    error "[$inst getName] ([[$inst getMaster] getName]) has its test enable off scan_en"
  }
}
