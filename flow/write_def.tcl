# A stage's database as DEF

read_db $::env(RESULTS_DIR)/$::env(DEF_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(DEF_STAGE).def
