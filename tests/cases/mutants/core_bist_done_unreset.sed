s/^            bist_done_out <= 1'b0;$/            ;/
