/^            endcase$/a\
            if (lead == 2'd1) begin\
                loading <= 1'b1;\
            end
