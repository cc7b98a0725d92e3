# Copy of a database with one register's clock delayed by a buffer chain.
# The clock skew check must fail on the copy.
# openroad -no_init -exit tests/cases/clock_skew/delay_register.tcl, with ODB, ODB_OUT and REGISTER set

read_db $::env(ODB)
set block [ord::get_db_block]
set register [$block findInst $::env(REGISTER)]
if {$register eq "NULL"} {
  set register [$block findInst [string map {[ \\[ ] \\]} $::env(REGISTER)]]
}
if {$register eq "NULL"} {
  error "no instance $::env(REGISTER)"
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clock_term [$register findITerm CLK]
set net [$clock_term getNet]
lassign [$clock_term getAvgXY] found x y

# Six buffers in series between the tree and the clock pin
$clock_term disconnect
for {set index 0} {$index < 6} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master skew_case_buffer_$index]
  set output [odb::dbNet_create $block skew_case_net_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x + 500 * $index}] $y
  $buffer setPlacementStatus PLACED
  set net $output
}
$clock_term connect $net
write_db $::env(ODB_OUT)
puts "delayed the clock of $::env(REGISTER) by six buffers into $::env(ODB_OUT)"
