s/reread_from_b <= ~entry_from_b\[queue_head\];/reread_from_b <= entry_from_b[queue_head];/
