# ----------------------------------------------------------------------
# stray_buffer.tcl    Slice copy with one buffer of no known role
# ----------------------------------------------------------------------
# Bad input for the top cell count: LLR_STRAY_IN and LLR_STRAY_OUT name
# the slice database and the copy to write.

read_db $::env(LLR_STRAY_IN)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if { $master eq "NULL" } {
  utl::error FLW 990 "no BUFx2_ASAP7_75t_R in $::env(LLR_STRAY_IN)"
}
odb::dbInst_create $block $master stray_buffer
write_db $::env(LLR_STRAY_OUT)
