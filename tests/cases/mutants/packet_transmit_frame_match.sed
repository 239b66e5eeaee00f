/^            endcase$/a\
            if (frame_end && !replay) begin\
                send_word <= frame_word;\
            end
