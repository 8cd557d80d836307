# START DATABASE OF THE 1.1 TOP
# The 1.1 top keeps the routed 1.0 top unchanged, so its final DEF equals the
# 1.0 DEF in content, and the sign-off command refuses a start DEF equal to
# the final one ("frozen.start is the final layout itself"). Its [frozen]
# start is therefore the 1.0 top's routed DEF read into an OpenROAD database,
# with nothing changed; the command writes a DEF from it and compares that
# with the 1.1 layout.
foreach lef [concat $::env(LEF_FILES) $::env(MACRO_LEF_FILES)] { read_lef $lef }
read_def $::env(START_DEF)
set block [ord::get_db_block]
puts "start database: [llength [$block getInsts]] instances, [llength [$block getNets]] nets from $::env(START_DEF)"
write_db $::env(START_DB)
