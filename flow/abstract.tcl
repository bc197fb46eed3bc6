read_db $::env(VIEWS_DATABASE)

# Every layer that the block uses is blocked over the whole block, so that nothing is routed across it.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUTPUT).new
file rename -force $::env(VIEWS_OUTPUT).new $::env(VIEWS_OUTPUT)
