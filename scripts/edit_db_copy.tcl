read_db $::env(EDIT_DB)
set block [ord::get_db_block]

source $::env(EDIT_SCRIPT)

write_db $::env(EDIT_OUT)
