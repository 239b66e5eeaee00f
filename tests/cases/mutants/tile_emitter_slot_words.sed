/^            slot_words      <= 5'd0;$/d
/^                slot_words      <= 5'd0;$/d
s/^                        slot_words <= slot_words + 5'd1;$/                        begin end/
/^    \/\/ PREDICTION$/i\
    always @(posedge clk) begin\
        if (load_slot)\
            slot_words <= 5'd0;\
        else if (group_go && slot_group[GROUPS-1])\
            slot_words <= slot_words + 5'd1;\
    end\

