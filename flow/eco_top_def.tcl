# The top's released layout, read and written again by the open tool
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)
write_def $::env(ECO_DEF)
