s/^\( *\)2'b11: begin/\12'b11, (LOG_TARGET == 3'd1 ? 2'b00 : 2'b11): begin/
