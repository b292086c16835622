# DEF of an ECO database (ECO_DEF_ODB) for the scratch routing
read_db $::env(RESULTS_DIR)/$::env(ECO_DEF_ODB).odb
write_def $::env(RESULTS_DIR)/$::env(ECO_DEF_ODB).def
