# Copy of a database with one port register clocked straight from the clk pin

set bad_dir $::env(BAD_DIR)
file mkdir $bad_dir
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set register NULL
foreach inst [$block getInsts] {
  if {[string match smp_valid_q* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set register $inst
  }
}
if {$register eq "NULL"} {
  utl::error FLW 1111 "No smp_valid register found."
}
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]
puts "[$register getName]/CLK moved onto net [[[$block findBTerm clk] getNet] getName]"
write_db $bad_dir/clock.odb
