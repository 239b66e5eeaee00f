s/^            nack_double <= rx_byte == 8'd2;$/            nack_double <= 1'b0;/
