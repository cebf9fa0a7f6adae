source $::env(STAGE_VARS)

read_db $::env(STAGE_RESULTS)/$::env(PICTURE_ODB)
set die [[ord::get_db_block] getDieArea]
set width 400
set height [expr {int(400.0 * [$die dy] / [$die dx])}]

set def [file rootname $::env(PICTURE_FILE)].def
write_def $def
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec klayout -zz -r flow/common/picture.py -rd def_file=$def -rd lefs=$lefs \
  -rd png_file=$::env(PICTURE_FILE) -rd width=$width -rd height=$height
file delete $def
puts "wrote $::env(PICTURE_FILE)"
