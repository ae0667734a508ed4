s/(~base_hold & is_store & store_stuck)/((~base_hold | (LOG_TARGET == 3'd2)) \& is_store \& store_stuck)/
