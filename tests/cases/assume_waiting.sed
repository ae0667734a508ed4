s/(retire_span >= 3'd4)/(retire_span >= 3'd6)/
