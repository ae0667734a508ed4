s/^\( *\)| (is_store & record_held);$/\1| is_store;/
