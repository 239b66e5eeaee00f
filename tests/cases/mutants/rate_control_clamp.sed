s/^    assign exact_length = (exact_bytes < MIN_PAYLOAD) ? MIN_PAYLOAD : exact_bytes;$/    assign exact_length = (exact_bytes < 11'd0) ? MIN_PAYLOAD : exact_bytes;/
