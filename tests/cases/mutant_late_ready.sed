s/^\( *\)rec_ready <= ~second_valid_next & ~port_full;$/\1rec_ready <= ~second_valid_next \& ~second_valid \& ~port_full;/
