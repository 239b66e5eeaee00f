/^            kind <= kind_decoded;$/a\
            nack_double <= 1'b0;
