// Two copies of tile_emitter, the second mutated, on the same inputs.
module tile_emitter_miter (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          queue_valid,
    input  wire [1:0]    queue_mode,
    input  wire [13:0]   queue_bits,
    input  wire [12:0]   queue_index,
    input  wire [15:0]   queue_frame,
    input  wire          queue_bank,
    input  wire [3:0]    queue_count,
    input  wire [191:0]  queue_colours,
    input  wire          queue_strip_slot,
    input  wire          queue_parity,
    input  wire          fetch_grant,
    input  wire          word_valid,
    input  wire [191:0]  read_word,
    input  wire          tile_ready,
    input  wire          tile_data_ready
);

    wire          queue_take [2];
    wire          fetch_request [2];
    wire          fetch_bank [2];
    wire [9:0]    fetch_address [2];
    wire          holding [2];
    wire          holding_parity [2];
    wire          tile_valid [2];
    wire [12:0]   tile_index [2];
    wire [1:0]    tile_mode [2];
    wire [13:0]   tile_bits [2];
    wire [15:0]   tile_frame [2];
    wire          tile_data_valid [2];
    wire [63:0]   tile_data [2];
    wire          tile_data_last [2];
    wire          tile_done [2];
    wire          tile_done_slot [2];

    tile_emitter original (
        .clk              (clk),
        .rst_n            (rst_n),
        .queue_valid      (queue_valid),
        .queue_mode       (queue_mode),
        .queue_bits       (queue_bits),
        .queue_index      (queue_index),
        .queue_frame      (queue_frame),
        .queue_bank       (queue_bank),
        .queue_count      (queue_count),
        .queue_colours    (queue_colours),
        .queue_strip_slot (queue_strip_slot),
        .queue_parity     (queue_parity),
        .fetch_grant      (fetch_grant),
        .word_valid       (word_valid),
        .read_word        (read_word),
        .tile_ready       (tile_ready),
        .tile_data_ready  (tile_data_ready),
        .queue_take       (queue_take[0]),
        .fetch_request    (fetch_request[0]),
        .fetch_bank       (fetch_bank[0]),
        .fetch_address    (fetch_address[0]),
        .holding          (holding[0]),
        .holding_parity   (holding_parity[0]),
        .tile_valid       (tile_valid[0]),
        .tile_index       (tile_index[0]),
        .tile_mode        (tile_mode[0]),
        .tile_bits        (tile_bits[0]),
        .tile_frame       (tile_frame[0]),
        .tile_data_valid  (tile_data_valid[0]),
        .tile_data        (tile_data[0]),
        .tile_data_last   (tile_data_last[0]),
        .tile_done        (tile_done[0]),
        .tile_done_slot   (tile_done_slot[0])
    );

    tile_emitter_mutant mutant (
        .clk              (clk),
        .rst_n            (rst_n),
        .queue_valid      (queue_valid),
        .queue_mode       (queue_mode),
        .queue_bits       (queue_bits),
        .queue_index      (queue_index),
        .queue_frame      (queue_frame),
        .queue_bank       (queue_bank),
        .queue_count      (queue_count),
        .queue_colours    (queue_colours),
        .queue_strip_slot (queue_strip_slot),
        .queue_parity     (queue_parity),
        .fetch_grant      (fetch_grant),
        .word_valid       (word_valid),
        .read_word        (read_word),
        .tile_ready       (tile_ready),
        .tile_data_ready  (tile_data_ready),
        .queue_take       (queue_take[1]),
        .fetch_request    (fetch_request[1]),
        .fetch_bank       (fetch_bank[1]),
        .fetch_address    (fetch_address[1]),
        .holding          (holding[1]),
        .holding_parity   (holding_parity[1]),
        .tile_valid       (tile_valid[1]),
        .tile_index       (tile_index[1]),
        .tile_mode        (tile_mode[1]),
        .tile_bits        (tile_bits[1]),
        .tile_frame       (tile_frame[1]),
        .tile_data_valid  (tile_data_valid[1]),
        .tile_data        (tile_data[1]),
        .tile_data_last   (tile_data_last[1]),
        .tile_done        (tile_done[1]),
        .tile_done_slot   (tile_done_slot[1])
    );

    // INVARIANT
    // Every register of the two copies matches, except in slot_words' cone,
    // where a register need match only while its stage holds valid data.
    // Each group is proved in a task of its own, assuming that the whole
    // invariant held in the cycle before: together the tasks make one
    // induction step, and each solver call sees only its group's logic.
    // The mapped group is split on slot_valid. When it is high slot_words
    // matches too, so mapped_busy merges every register that must match
    // (tile_emitter_merge.ys) and the two predictors become one circuit;
    // the solver cannot close the unmerged pair.
    `define SAME(name) (original.name == mutant.name)
    `define SAME_WHILE(valid, name) (!original.valid || (original.name == mutant.name))

    wire outputs_same =
        (queue_take[0] == queue_take[1]) &&
        (fetch_request[0] == fetch_request[1]) &&
        (fetch_bank[0] == fetch_bank[1]) &&
        (fetch_address[0] == fetch_address[1]) &&
        (holding[0] == holding[1]) &&
        (holding_parity[0] == holding_parity[1]) &&
        (tile_valid[0] == tile_valid[1]) &&
        (tile_index[0] == tile_index[1]) &&
        (tile_mode[0] == tile_mode[1]) &&
        (tile_bits[0] == tile_bits[1]) &&
        (tile_frame[0] == tile_frame[1]) &&
        (tile_data_valid[0] == tile_data_valid[1]) &&
        (tile_data[0] == tile_data[1]) &&
        (tile_data_last[0] == tile_data_last[1]) &&
        (tile_done[0] == tile_done[1]) &&
        (tile_done_slot[0] == tile_done_slot[1]);

    wire slot_same =
        `SAME(slot_valid) &&
        `SAME(slot_mode) &&
        `SAME(slot_bits) &&
        `SAME(slot_index) &&
        `SAME(slot_frame) &&
        `SAME(slot_bank) &&
        `SAME(slot_count) &&
        `SAME(slot_colours) &&
        `SAME(slot_strip_slot) &&
        `SAME(slot_parity) &&
        `SAME(slot_posted) &&
        `SAME(slot_fetched) &&
        `SAME_WHILE(slot_valid, slot_words) &&
        `SAME(slot_group) &&
        `SAME(queue_fetched) &&
        `SAME(fifo_words) &&
        `SAME(fifo_count) &&
        `SAME(fifo_used);

    wire stage_same =
        `SAME(predicted_valid) &&
        `SAME(predicted_first_group) &&
        `SAME(predicted_last_group) &&
        `SAME_WHILE(predicted_valid, predicted_index) &&
        `SAME(header_step) &&
        `SAME(threshold_1) &&
        `SAME(threshold_3) &&
        `SAME(threshold_5);

    wire predictor_same =
        `SAME_WHILE(predicted_valid, u_predictor.pixels);

    wire mapped_same =
        `SAME_WHILE(predicted_valid, u_predictor.mapped);

    wire history_same =
        `SAME(u_predictor.line_half0) &&
        `SAME(u_predictor.line_half1) &&
        `SAME(u_predictor.corner);

    wire rice_same =
        `SAME(u_rice_parameter.partial_sums) &&
        `SAME(u_rice_parameter.current) &&
        `SAME(u_rice_parameter.following);

    wire code_same =
        `SAME(code_valid) &&
        `SAME(code_last) &&
        `SAME_WHILE(code_valid, codes_q) &&
        `SAME_WHILE(code_valid, code_lengths_q);

    wire quad_same =
        `SAME(u_bit_packer.quad_valid) &&
        `SAME(u_bit_packer.quad_last) &&
        `SAME_WHILE(u_bit_packer.quad_valid, u_bit_packer.quad_codes_q) &&
        `SAME_WHILE(u_bit_packer.quad_valid, u_bit_packer.quad_lengths_q);

    wire chunk_same =
        `SAME(u_bit_packer.chunk_valid) &&
        `SAME(u_bit_packer.chunk_last) &&
        `SAME_WHILE(u_bit_packer.chunk_valid, u_bit_packer.chunk_q) &&
        `SAME_WHILE(u_bit_packer.chunk_valid, u_bit_packer.chunk_length_q);

    wire buffer_same =
        `SAME(u_bit_packer.buffer);

    wire fill_same =
        `SAME(u_bit_packer.fill) &&
        `SAME(u_bit_packer.closing);

    wire out_same =
        `SAME(out_valid) &&
        `SAME(out_accepted);

    wire all_same = outputs_same && slot_same && stage_same && predictor_same && mapped_same && history_same
                    && rice_same && code_same && quad_same && chunk_same && buffer_same && fill_same && out_same;
    reg  all_same_before = 1'b1;
    reg  slot_valid_before = 1'b0;

    always @(posedge clk) begin
        all_same_before   <= all_same;
        slot_valid_before <= original.slot_valid;
    end

    always_comb begin
        assume (all_same_before);
`ifdef CHECK_SLOT
        assert (slot_same);
`endif
`ifdef CHECK_STAGE
        assert (stage_same);
`endif
`ifdef CHECK_PREDICTOR
        assert (predictor_same);
`endif
`ifdef CHECK_MAPPED
`ifdef SLOT_IDLE
        assume (!slot_valid_before);
`endif
        assert (mapped_same);
`endif
`ifdef CHECK_HISTORY
        assert (history_same);
`endif
`ifdef CHECK_RICE
        assert (rice_same);
`endif
`ifdef CHECK_CODE
        assert (code_same);
`endif
`ifdef CHECK_QUAD
        assert (quad_same);
`endif
`ifdef CHECK_CHUNK
        assert (chunk_same);
`endif
`ifdef CHECK_BUFFER
        assert (buffer_same);
`endif
`ifdef CHECK_FILL
        assert (fill_same);
`endif
`ifdef CHECK_OUT
        assert (out_same);
        assert (outputs_same);
`endif
    end

endmodule
