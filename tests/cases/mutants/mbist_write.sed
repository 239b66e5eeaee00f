s/^    assign operation_write = (element == 3'd0) |/    assign operation_write = 1'b1 |/
