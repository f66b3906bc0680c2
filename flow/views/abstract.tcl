set_thread_count $::env(VIEWS_THREADS)

read_db $::env(VIEWS_DB)

# Every layer in use is blocked over the whole die, since the chip routes nothing through the block.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
