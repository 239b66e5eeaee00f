// Packs pixels into strip bank words, owns the six strip SRAMs and their read mux.
module strip_writer (
    input  wire         clk,
    input  wire         rst_n,             // rst_video_core_n
    input  wire         scan_en,

    // PIXELS
    input  wire         pixel_valid,
    input  wire [23:0]  pixel_data,
    input  wire         pixel_frame_start,
    input  wire         pixel_line_start,

    // STRIP HAND-OVER
    output reg          strip_ready,       // pulse: strip complete in its bank
    output reg  [6:0]   strip_number,
    output reg          strip_bank,        // 0 bank A, 1 bank B
    output reg  [15:0]  frame_number,      // frame of the strip
    output reg          frame_start,       // pulse at each frame's first pixel
    output reg          video_locked,
    output reg          video_error,       // pulse per malformed line or frame

    // BANK OWNERSHIP
    input  wire [1:0]   bank_held,         // banks the coder holds, bit 0 bank A
    output reg          strip_drop,        // pulse per strip dropped for a held bank

    // CODER READ PORT: address in cycle t, word valid in cycle t+2
    input  wire         read_enable,
    input  wire         read_bank,
    input  wire [9:0]   read_address,
    output reg  [191:0] read_word,         // {red, green, blue}

    // BIST: strip_a_red, _green, _blue, strip_b_red, _green, _blue
    input  wire [5:0]   bist_select,
    input  wire         bist_access,
    input  wire         bist_write,
    input  wire [9:0]   bist_address,
    input  wire         bist_data,
    input  wire         bist_mask,
    input  wire         bist_check,
    input  wire         bist_expect,
    output wire [5:0]   bist_error
);

    // POSITION TRACKER
    reg          in_frame;
    reg  [9:0]   line_index;               // 768 once a frame has too many lines
    reg  [10:0]  pixel_index;              // 1024 once a line has too many pixels
    reg          frame_clean;              // every line so far was 1,024 pixels
    reg  [15:0]  frame_count;
    reg  [1:0]   errors_pending;

    wire         start_frame;
    wire         start_line;
    wire         line_done;
    wire         frame_done;
    wire         line_beyond;
    wire         pixel_beyond;
    wire         line_complete;
    wire         frame_complete;
    wire         line_error;
    wire         frame_error;
    wire         in_frame_next;
    reg  [9:0]   line_next;
    reg  [10:0]  pixel_next;
    wire         keep;
    wire         last_of_strip;
    wire         short_handover;
    wire [2:0]   errors_total;

    // BANK CHOICE
    reg          fill_bank;                // bank of the strip being written, or of the next one
    reg          strip_dropped;            // the strip being written is dropped
    reg  [1:0]   held_seen;
    wire         strip_first;
    wire         new_bank;
    wire         drop_now;
    wire         dropping;
    wire         keep_write;

    // PACKING STAGE
    reg          stage_keep;
    reg  [23:0]  stage_colour;
    reg  [2:0]   stage_lane;
    reg  [9:0]   stage_address;
    reg          stage_bank;
    reg          stage_line_start;
    reg          stage_handover;
    reg          stage_handover_bank;
    reg  [6:0]   stage_strip;
    reg          stage_frame_start;
    reg          stage_frame_advance;

    reg  [63:0]  packer_red;
    reg  [63:0]  packer_green;
    reg  [63:0]  packer_blue;
    reg  [7:0]   packer_lanes;             // lanes filled and not yet written
    reg  [9:0]   packer_address;
    reg          packer_bank;
    reg          write_full;
    wire         flush;
    wire         write_now;
    wire [7:0]   write_lanes;
    wire [63:0]  write_mask;
    reg  [7:0]   lanes_next;

    // HAND-OVER STAGE
    reg          handover;
    reg          handover_bank;
    reg  [6:0]   handover_strip;
    reg          handover_frame_start;
    reg          handover_frame_advance;

    // MACRO PORTS
    wire         bank_a_write;
    wire         bank_b_write;
    wire         bank_a_enable;
    wire         bank_b_enable;
    wire [9:0]   bank_a_address;
    wire [9:0]   bank_b_address;
    wire [63:0]  a_red_out;
    wire [63:0]  a_green_out;
    wire [63:0]  a_blue_out;
    wire [63:0]  b_red_out;
    wire [63:0]  b_green_out;
    wire [63:0]  b_blue_out;
    reg          read_bank_last;

    // LINE AND FRAME POSITION
    assign start_frame    = pixel_valid & pixel_frame_start;
    assign start_line     = pixel_valid & (pixel_frame_start | pixel_line_start);
    assign line_done      = start_line & in_frame;
    assign frame_done     = start_frame & in_frame;
    assign line_beyond    = line_index[9] & line_index[8];
    assign pixel_beyond   = pixel_index[10];
    assign line_complete  = pixel_index == 11'd1023;
    assign frame_complete = frame_clean & line_complete & (line_index == 10'd767);
    assign line_error     = line_done & ~line_complete;
    assign frame_error    = frame_done & ~frame_complete;
    assign in_frame_next  = in_frame | start_frame;

    always @(*) begin
        if (start_frame) begin
            line_next = 10'd0;
        end else if (start_line & ~line_beyond) begin
            line_next = line_index + 10'd1;
        end else begin
            line_next = line_index;
        end
    end

    always @(*) begin
        if (start_line) begin
            pixel_next = 11'd0;
        end else if (pixel_valid & ~pixel_beyond) begin
            pixel_next = pixel_index + 11'd1;
        end else begin
            pixel_next = pixel_index;
        end
    end

    assign keep          = pixel_valid & in_frame_next & ~(line_next[9] & line_next[8]) & ~pixel_next[10];
    assign last_of_strip = keep & ~strip_dropped & (pixel_next[9:0] == 10'd1023) & (line_next[2:0] == 3'd7);

    // Line 7 of a strip that ends short is handed over at its end, with the
    // words it did not reach left as they were.
    assign short_handover = line_done & ~line_beyond & (line_index[2:0] == 3'd7) & ~line_complete & ~pixel_beyond
                          & ~strip_dropped;

    // BANK CHOICE
    // The bank moves on at every hand-over. A short line 7 is handed over by
    // the first pixel of the next strip, which therefore takes the new bank
    // in the same cycle. The bank is checked against the coder's holds at a
    // strip's first pixel only, and a held bank drops the whole strip.
    assign strip_first = keep & (start_frame | (start_line & (line_index[2:0] == 3'd7)));
    assign new_bank    = fill_bank ^ short_handover;
    assign drop_now    = strip_first & held_seen[new_bank];
    assign dropping    = strip_first ? drop_now : strip_dropped;
    assign keep_write  = keep & ~dropping;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_bank     <= 1'b0;
            strip_dropped <= 1'b0;
            held_seen     <= 2'b00;
            strip_drop    <= 1'b0;
        end else begin
            fill_bank  <= new_bank ^ last_of_strip;
            held_seen  <= bank_held;
            strip_drop <= drop_now;
            if (strip_first) begin
                strip_dropped <= drop_now;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame    <= 1'b0;
            line_index  <= 10'd0;
            pixel_index <= 11'd0;
            frame_clean <= 1'b0;
        end else begin
            in_frame    <= in_frame_next;
            line_index  <= line_next;
            pixel_index <= pixel_next;
            if (start_frame) begin
                frame_clean <= 1'b1;
            end else if (line_done) begin
                frame_clean <= frame_clean & line_complete;
            end
        end
    end

    // VIDEO STATUS
    // A frame end also ends its last line, so two errors can arrive together.
    // They are queued and sent as separate pulses.
    assign errors_total = {1'b0, errors_pending} + {2'b00, line_error} + {2'b00, frame_error};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            video_locked   <= 1'b0;
            video_error    <= 1'b0;
            errors_pending <= 2'd0;
        end else begin
            if (frame_done) begin
                video_locked <= frame_complete;
            end
            video_error <= errors_total != 3'd0;
            if (errors_total > 3'd3) begin
                errors_pending <= 2'd3;
            end else if (errors_total != 3'd0) begin
                errors_pending <= errors_total[1:0] - 2'd1;
            end
        end
    end

    // PACKING STAGE REGISTERS
    always @(posedge clk) begin
        stage_colour <= pixel_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_keep          <= 1'b0;
            stage_lane          <= 3'd0;
            stage_address       <= 10'd0;
            stage_bank          <= 1'b0;
            stage_line_start    <= 1'b0;
            stage_handover      <= 1'b0;
            stage_handover_bank <= 1'b0;
            stage_strip         <= 7'd0;
            stage_frame_start   <= 1'b0;
            stage_frame_advance <= 1'b0;
        end else begin
            stage_keep          <= keep_write;
            stage_lane          <= pixel_next[2:0];
            stage_address       <= {line_next[2:0], pixel_next[9:3]};
            stage_bank          <= new_bank;
            stage_line_start    <= start_line;
            stage_handover      <= last_of_strip | short_handover;
            stage_handover_bank <= fill_bank;
            stage_strip         <= short_handover ? line_index[9:3] : line_next[9:3];
            stage_frame_start   <= start_frame;
            stage_frame_advance <= frame_done;
        end
    end

    // PACKER
    // A full word is written in the cycle after its eighth pixel. A partial
    // word at a line end is written in the cycle that the next line's first
    // pixel enters, before that pixel replaces lane 0, so the two writes never
    // fall in one cycle.
    assign flush       = stage_line_start & (packer_lanes != 8'd0);
    assign write_now   = write_full | flush;
    assign write_lanes = packer_lanes | {8{write_full}};

    always @(*) begin
        lanes_next = flush ? 8'd0 : packer_lanes;
        if (stage_keep) begin
            if (stage_lane == 3'd7) begin
                lanes_next = 8'd0;
            end else begin
                lanes_next[stage_lane] = 1'b1;
            end
        end
    end

    genvar lane;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : packer_lane
            always @(posedge clk) begin
                if (stage_keep && stage_lane == lane) begin
                    packer_red[8*lane +: 8]   <= stage_colour[23:16];
                    packer_green[8*lane +: 8] <= stage_colour[15:8];
                    packer_blue[8*lane +: 8]  <= stage_colour[7:0];
                end
            end

            assign write_mask[8*lane +: 8] = {8{write_lanes[lane]}};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packer_lanes   <= 8'd0;
            packer_address <= 10'd0;
            packer_bank    <= 1'b0;
            write_full     <= 1'b0;
        end else begin
            packer_lanes <= lanes_next;
            write_full   <= stage_keep & (stage_lane == 3'd7);
            if (stage_keep) begin
                packer_address <= stage_address;
                packer_bank    <= stage_bank;
            end
        end
    end

    // HAND-OVER
    // strip_ready comes one cycle after the strip's last write, and the frame
    // counter steps in the same cycle, so a strip cut short by a new frame
    // still carries the old frame number.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            handover               <= 1'b0;
            handover_bank          <= 1'b0;
            handover_strip         <= 7'd0;
            handover_frame_start   <= 1'b0;
            handover_frame_advance <= 1'b0;
        end else begin
            handover               <= stage_handover;
            handover_bank          <= stage_handover_bank;
            handover_strip         <= stage_strip;
            handover_frame_start   <= stage_frame_start;
            handover_frame_advance <= stage_frame_advance;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strip_ready  <= 1'b0;
            strip_number <= 7'd0;
            strip_bank   <= 1'b0;
            frame_number <= 16'd0;
            frame_start  <= 1'b0;
            frame_count  <= 16'd0;
        end else begin
            strip_ready <= handover;
            frame_start <= handover_frame_start;
            if (handover) begin
                strip_number <= handover_strip;
                strip_bank   <= handover_bank;
                frame_number <= frame_count;
            end
            if (handover_frame_advance) begin
                frame_count <= frame_count + 16'd1;
            end
        end
    end

    // MACRO PORTS
    // The writer fills only a bank that the coder does not hold. Should a
    // read still reach the bank being written in the same cycle, the write
    // goes ahead and the read is lost, because the writer cannot wait.
    assign bank_a_write   = write_now & ~packer_bank;
    assign bank_b_write   = write_now & packer_bank;
    assign bank_a_enable  = bank_a_write | (read_enable & ~read_bank);
    assign bank_b_enable  = bank_b_write | (read_enable & read_bank);
    assign bank_a_address = bank_a_write ? packer_address : read_address;
    assign bank_b_address = bank_b_write ? packer_address : read_address;

    sram_1024x64 strip_a_red (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (bank_a_enable),
        .write        (bank_a_write),
        .address      (bank_a_address),
        .write_data   (packer_red),
        .write_mask   (write_mask),
        .read_data    (a_red_out),
        .bist_select  (bist_select[0]),
        .bist_access  (bist_access),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_mask    (bist_mask),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_error   (bist_error[0])
    );

    sram_1024x64 strip_a_green (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (bank_a_enable),
        .write        (bank_a_write),
        .address      (bank_a_address),
        .write_data   (packer_green),
        .write_mask   (write_mask),
        .read_data    (a_green_out),
        .bist_select  (bist_select[1]),
        .bist_access  (bist_access),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_mask    (bist_mask),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_error   (bist_error[1])
    );

    sram_1024x64 strip_a_blue (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (bank_a_enable),
        .write        (bank_a_write),
        .address      (bank_a_address),
        .write_data   (packer_blue),
        .write_mask   (write_mask),
        .read_data    (a_blue_out),
        .bist_select  (bist_select[2]),
        .bist_access  (bist_access),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_mask    (bist_mask),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_error   (bist_error[2])
    );

    sram_1024x64 strip_b_red (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (bank_b_enable),
        .write        (bank_b_write),
        .address      (bank_b_address),
        .write_data   (packer_red),
        .write_mask   (write_mask),
        .read_data    (b_red_out),
        .bist_select  (bist_select[3]),
        .bist_access  (bist_access),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_mask    (bist_mask),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_error   (bist_error[3])
    );

    sram_1024x64 strip_b_green (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (bank_b_enable),
        .write        (bank_b_write),
        .address      (bank_b_address),
        .write_data   (packer_green),
        .write_mask   (write_mask),
        .read_data    (b_green_out),
        .bist_select  (bist_select[4]),
        .bist_access  (bist_access),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_mask    (bist_mask),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_error   (bist_error[4])
    );

    sram_1024x64 strip_b_blue (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (bank_b_enable),
        .write        (bank_b_write),
        .address      (bank_b_address),
        .write_data   (packer_blue),
        .write_mask   (write_mask),
        .read_data    (b_blue_out),
        .bist_select  (bist_select[5]),
        .bist_access  (bist_access),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_mask    (bist_mask),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_error   (bist_error[5])
    );

    // WORD REGISTER
    // DOUT holds between reads and the bank select changes only with a read,
    // so the word stays until the next read's data replaces it. The select
    // has no reset because the coder keeps reading a handed-over strip
    // through a soft video reset, and a cleared select would answer its
    // reads of bank B from bank A.
    always @(posedge clk) begin
        if (read_enable) begin
            read_bank_last <= read_bank;
        end
    end

    always @(posedge clk) begin
        read_word[191:128] <= read_bank_last ? b_red_out : a_red_out;
        read_word[127:64]  <= read_bank_last ? b_green_out : a_green_out;
        read_word[63:0]    <= read_bank_last ? b_blue_out : a_blue_out;
    end

endmodule
