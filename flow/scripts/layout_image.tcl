source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RTI_CHECK_DB)
set def [file rootname $::env(RTI_CHECK_DB)].def
write_def $def
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) [env_var_or_empty ADDITIONAL_LEFS]]
exec klayout -b -r $::env(RTI_FLOW)/layout_image.py -rd def=$def -rd lefs=$lefs -rd out=$::env(RTI_IMAGE)
