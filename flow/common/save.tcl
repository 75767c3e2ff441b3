# CHECKPOINT
set stage_dir $::env(RESULTS_DIR)/$stage
file mkdir $stage_dir
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
