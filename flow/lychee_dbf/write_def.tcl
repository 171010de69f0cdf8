# One stage's database as DEF, for the open tools
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(STAGE_DIR)/$::env(STAGE).def
