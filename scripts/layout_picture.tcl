read_db $::env(PICTURE_DB)
set definition [file rootname $::env(PICTURE)].def
write_def $definition

set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
foreach lef $::env(ADDITIONAL_LEFS) { lappend lefs $lef }
exec $::env(PYTHON_EXE) [file dirname [info script]]/layout_picture.py $definition $::env(PICTURE) {*}$lefs
file delete $definition
