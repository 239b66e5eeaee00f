// tile_coder with its emitter cut: every choice offers rate_control at least MIN_PAYLOAD exact bytes.
module tile_coder_exact_bytes (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          coding_enable,
    input  wire          table_ready,
    input  wire          strip_ready,
    input  wire [6:0]    strip_number,
    input  wire          strip_bank,
    input  wire [15:0]   frame_number,
    input  wire [191:0]  read_word,
    input  wire          entry_valid,
    input  wire [1:0]    entry_state,
    input  wire [29:0]   entry_signature,
    input  wire          entry_in_slice,
    input  wire          grant_exact,
    input  wire          grant_fallback,
    input  wire          tile_ready,
    input  wire          tile_data_ready
);

    localparam [10:0] MIN_PAYLOAD = 11'd4;

    wire        choice_valid;
    wire [10:0] exact_bytes;

    tile_coder coder (
        .clk              (clk),
        .rst_n            (rst_n),
        .coding_enable    (coding_enable),
        .table_ready      (table_ready),
        .strip_ready      (strip_ready),
        .strip_number     (strip_number),
        .strip_bank       (strip_bank),
        .frame_number     (frame_number),
        .bank_held        (),
        .read_enable      (),
        .read_bank        (),
        .read_address     (),
        .read_word        (read_word),
        .lookup_valid     (),
        .lookup_tile      (),
        .entry_valid      (entry_valid),
        .entry_state      (entry_state),
        .entry_signature  (entry_signature),
        .entry_in_slice   (entry_in_slice),
        .update_valid     (),
        .update_tile      (),
        .update_state     (),
        .update_signature (),
        .tiles_left       (),
        .choice_valid     (choice_valid),
        .exact_bytes      (exact_bytes),
        .grant_exact      (grant_exact),
        .grant_fallback   (grant_fallback),
        .tile_valid       (),
        .tile_ready       (tile_ready),
        .tile_index       (),
        .tile_mode        (),
        .tile_bits        (),
        .tile_frame       (),
        .tile_data_valid  (),
        .tile_data_ready  (tile_data_ready),
        .tile_data        (),
        .tile_data_last   (),
        .event_exact      (),
        .event_fallback   (),
        .event_deferred   (),
        .event_overrun    (),
        .event_strip_done (),
        .strip_cycles     ()
    );

    always_comb begin
        if (choice_valid)
            assert (exact_bytes >= MIN_PAYLOAD);
    end

endmodule
