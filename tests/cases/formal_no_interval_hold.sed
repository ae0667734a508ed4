s/((open_span >= 3'd2) | (retire_span >= 3'd4))/((open_span >= 3'd3) | (retire_span >= 3'd4))/
