# Layout as DEF

# Write a stage's database as DEF, which the checks and the sign-off read
read_db $::env(RESULTS_DIR)/$::env(TOP_STAGE).odb
write_def $::env(TOP_DEF)
