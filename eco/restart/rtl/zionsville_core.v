// Core of Zionsville-KVM: every unit between the pads.
module zionsville_core #(
    parameter LANES = 2
) (
    input  wire [7:0] vid_r,
    input  wire [7:0] vid_g,
    input  wire [7:0] vid_b,
    input  wire       vid_clk,
    input  wire       vid_hsync,
    input  wire       vid_vsync,
    input  wire       vid_de,
    output wire       tx_clk,
    output wire       tx_en,
    output wire [7:0] tx_d,
    output wire       link_clk,
    input  wire       rx_dv,
    input  wire       rx_er,
    input  wire [7:0] rx_d,
    input  wire       aux_valid,
    input  wire [3:0] aux_d,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       bist_en,
    output wire       bist_done,
    output wire       bist_fail,
    output wire       stat_video,
    input  wire       clk_core
);

    // CLOCKS AND RESETS
    wire clk;
    wire clk_video;
    wire clk_link;
    wire rst_chip_n;
    wire rst_core_n;
    wire rst_video_n;
    wire rst_video_core_n;
    wire rst_link_n;
    wire rst_link_core_n;
    wire bist_run;

    // PIXELS AND STRIPS
    wire         pixel_valid;
    wire [23:0]  pixel_data;
    wire         pixel_frame_start;
    wire         pixel_line_start;
    wire         strip_ready;
    wire [6:0]   strip_number;
    wire         strip_bank;
    wire [15:0]  frame_number;
    wire         frame_start;
    wire [1:0]   bank_held;
    wire         strip_drop;
    wire         video_locked;
    wire         video_error;
    wire         read_enable;
    wire         read_bank;
    wire [9:0]   read_address;
    wire [191:0] read_word;

    // CHANGE TABLE
    wire         lookup_valid;
    wire [12:0]  lookup_tile;
    wire         entry_valid;
    wire [1:0]   entry_state;
    wire [29:0]  entry_signature;
    wire         entry_in_slice;
    wire         update_valid;
    wire [12:0]  update_tile;
    wire [1:0]   update_state;
    wire [29:0]  update_signature;
    wire         table_ready;

    // RATE CONTROL
    wire [5:0]   tiles_left;
    wire         choice_valid;
    wire [10:0]  exact_bytes;
    wire         grant_exact;
    wire         grant_fallback;
    wire         admit_valid;
    wire [1:0]   admit_kind;
    wire [10:0]  admit_bytes;
    wire         admit_grant;
    wire [31:0]  bucket_level;

    // TILES TO PACKETS
    wire         tile_valid;
    wire         tile_ready;
    wire [12:0]  tile_index;
    wire [1:0]   tile_mode;
    wire [13:0]  tile_bits;
    wire [15:0]  tile_frame;
    wire         tile_data_valid;
    wire         tile_data_ready;
    wire [63:0]  tile_data;
    wire         tile_data_last;

    // AUXILIARY
    wire         aux_packet_valid;
    wire [10:0]  aux_packet_bytes;
    wire         aux_data_valid;
    wire         aux_data_ready;
    wire [63:0]  aux_data;
    wire         aux_data_last;

    // REQUESTS AND ACKNOWLEDGEMENTS
    wire         request_valid;
    wire         request_ready;
    wire         request_write;
    wire [15:0]  request_tag;
    wire [7:0]   request_address;
    wire [31:0]  request_data;
    wire         ack_valid;
    wire         ack_ready;
    wire [15:0]  ack_tag;
    wire [7:0]   ack_address;
    wire         ack_write;
    wire         ack_status;
    wire [31:0]  ack_data;
    wire         nack_valid;
    wire [15:0]  nack_sequence;
    wire [15:0]  nack_session;

    // CONFIGURATION
    wire         video_enable;
    wire         soft_reset_video;
    wire         soft_reset_link;
    wire         full_refresh;
    wire [15:0]  session;
    wire         session_write;
    wire [31:0]  link_rate;
    wire [15:0]  bucket_depth;
    wire [7:0]   frame_overhead;
    wire [12:0]  refresh_slice;
    wire [47:0]  dst_mac;
    wire [47:0]  src_mac;
    wire [31:0]  src_ip;
    wire [31:0]  dst_ip;
    wire [15:0]  src_port;
    wire [15:0]  dst_port;
    wire [15:0]  config_port;

    // EVENTS
    wire         event_exact;
    wire         event_fallback;
    wire         event_deferred;
    wire         event_overrun;
    wire         event_strip_done;
    wire [15:0]  strip_cycles;
    wire         event_lost;
    wire         event_nack;
    wire         event_nack_dropped;
    wire         event_rx_error;
    wire         event_aux_drop;

    // BIST
    wire [11:0]  bist_select;
    wire         bist_access;
    wire         bist_write;
    wire [9:0]   bist_address;
    wire         bist_data;
    wire         bist_mask;
    wire         bist_check;
    wire         bist_expect;
    wire [11:0]  bist_error;
    wire         bist_done_core;
    wire         bist_fail_core;
    wire [11:0]  bist_fail_flags;

    // The refresh slice moves on when a frame's strip 0 reaches the coder,
    // not at its first pixel, so the last strip of a short frame that is
    // still being coded keeps its own slice. A frame whose strip 0 is dropped
    // keeps the last frame's slice.
    wire         slice_advance;

    assign slice_advance = strip_ready & (strip_number == 7'd0);

    // STATUS OUTPUT REGISTERS, placed beside the south pads
    reg          stat_video_out;
    reg          bist_done_out;
    reg          bist_fail_out;

    clock_reset u_clock_reset (
        .clk_core_pad     (clk_core),
        .vid_clk_pad      (vid_clk),
        .rst_n_pad        (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .bist_en          (bist_en),
        .soft_reset_video (soft_reset_video),
        .soft_reset_link  (soft_reset_link),
        .clk_core         (clk),
        .clk_video        (clk_video),
        .clk_link         (clk_link),
        .link_clk_out     (link_clk),
        .tx_clk_out       (tx_clk),
        .rst_chip_n       (rst_chip_n),
        .rst_core_n       (rst_core_n),
        .rst_video_n      (rst_video_n),
        .rst_video_core_n (rst_video_core_n),
        .rst_link_n       (rst_link_n),
        .rst_link_core_n  (rst_link_core_n),
        .bist_run         (bist_run)
    );

    video_ingest u_video_ingest (
        .clk_video         (clk_video),
        .rst_video_n       (rst_video_n),
        .vid_r             (vid_r),
        .vid_g             (vid_g),
        .vid_b             (vid_b),
        .vid_hsync         (vid_hsync),
        .vid_vsync         (vid_vsync),
        .vid_de            (vid_de),
        .clk_core          (clk),
        .rst_video_core_n  (rst_video_core_n),
        .pixel_valid       (pixel_valid),
        .pixel_data        (pixel_data),
        .pixel_frame_start (pixel_frame_start),
        .pixel_line_start  (pixel_line_start)
    );

    strip_writer u_strip_writer (
        .clk               (clk),
        .rst_n             (rst_video_core_n),
        .scan_en           (scan_en),
        .pixel_valid       (pixel_valid),
        .pixel_data        (pixel_data),
        .pixel_frame_start (pixel_frame_start),
        .pixel_line_start  (pixel_line_start),
        .strip_ready       (strip_ready),
        .strip_number      (strip_number),
        .strip_bank        (strip_bank),
        .frame_number      (frame_number),
        .frame_start       (frame_start),
        .video_locked      (video_locked),
        .video_error       (video_error),
        .bank_held         (bank_held),
        .strip_drop        (strip_drop),
        .read_enable       (read_enable),
        .read_bank         (read_bank),
        .read_address      (read_address),
        .read_word         (read_word),
        .bist_select       (bist_select[5:0]),
        .bist_access       (bist_access),
        .bist_write        (bist_write),
        .bist_address      (bist_address),
        .bist_data         (bist_data),
        .bist_mask         (bist_mask),
        .bist_check        (bist_check),
        .bist_expect       (bist_expect),
        .bist_error        (bist_error[5:0])
    );

    tile_coder #(
        .LANES (LANES)
    ) u_tile_coder (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .coding_enable    (video_enable),
        .table_ready      (table_ready),
        .strip_ready      (strip_ready),
        .strip_number     (strip_number),
        .strip_bank       (strip_bank),
        .frame_number     (frame_number),
        .bank_held        (bank_held),
        .read_enable      (read_enable),
        .read_bank        (read_bank),
        .read_address     (read_address),
        .read_word        (read_word),
        .lookup_valid     (lookup_valid),
        .lookup_tile      (lookup_tile),
        .entry_valid      (entry_valid),
        .entry_state      (entry_state),
        .entry_signature  (entry_signature),
        .entry_in_slice   (entry_in_slice),
        .update_valid     (update_valid),
        .update_tile      (update_tile),
        .update_state     (update_state),
        .update_signature (update_signature),
        .tiles_left       (tiles_left),
        .choice_valid     (choice_valid),
        .exact_bytes      (exact_bytes),
        .grant_exact      (grant_exact),
        .grant_fallback   (grant_fallback),
        .tile_valid       (tile_valid),
        .tile_ready       (tile_ready),
        .tile_index       (tile_index),
        .tile_mode        (tile_mode),
        .tile_bits        (tile_bits),
        .tile_frame       (tile_frame),
        .tile_data_valid  (tile_data_valid),
        .tile_data_ready  (tile_data_ready),
        .tile_data        (tile_data),
        .tile_data_last   (tile_data_last),
        .event_exact      (event_exact),
        .event_fallback   (event_fallback),
        .event_deferred   (event_deferred),
        .event_overrun    (event_overrun),
        .event_strip_done (event_strip_done),
        .strip_cycles     (strip_cycles)
    );

    change_table u_change_table (
        .clk              (clk),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .lookup_valid     (lookup_valid),
        .lookup_tile      (lookup_tile),
        .entry_valid      (entry_valid),
        .entry_state      (entry_state),
        .entry_signature  (entry_signature),
        .entry_in_slice   (entry_in_slice),
        .update_valid     (update_valid),
        .update_tile      (update_tile),
        .update_state     (update_state),
        .update_signature (update_signature),
        .frame_start      (slice_advance),
        .refresh_slice    (refresh_slice),
        .sweep_request    (event_lost | full_refresh),
        .table_ready      (table_ready),
        .bist_select      (bist_select[8:6]),
        .bist_access      (bist_access),
        .bist_write       (bist_write),
        .bist_address     (bist_address),
        .bist_data        (bist_data),
        .bist_mask        (bist_mask),
        .bist_check       (bist_check),
        .bist_expect      (bist_expect),
        .bist_error       (bist_error[8:6])
    );

    rate_control u_rate_control (
        .clk            (clk),
        .rst_n          (rst_core_n),
        .link_rate      (link_rate),
        .bucket_depth   (bucket_depth),
        .frame_overhead (frame_overhead),
        .tiles_left     (tiles_left),
        .choice_valid   (choice_valid),
        .exact_bytes    (exact_bytes),
        .grant_exact    (grant_exact),
        .grant_fallback (grant_fallback),
        .admit_valid    (admit_valid),
        .admit_kind     (admit_kind),
        .admit_bytes    (admit_bytes),
        .admit_grant    (admit_grant),
        .bucket_level   (bucket_level)
    );

    packetizer u_packetizer (
        .clk                (clk),
        .rst_n              (rst_core_n),
        .scan_en            (scan_en),
        .dst_mac            (dst_mac),
        .src_mac            (src_mac),
        .src_ip             (src_ip),
        .dst_ip             (dst_ip),
        .src_port           (src_port),
        .dst_port           (dst_port),
        .session            (session),
        .session_write      (session_write),
        .tile_valid         (tile_valid),
        .tile_ready         (tile_ready),
        .tile_index         (tile_index),
        .tile_mode          (tile_mode),
        .tile_bits          (tile_bits),
        .tile_frame         (tile_frame),
        .tile_data_valid    (tile_data_valid),
        .tile_data_ready    (tile_data_ready),
        .tile_data          (tile_data),
        .tile_data_last     (tile_data_last),
        .aux_packet_valid   (aux_packet_valid),
        .aux_packet_bytes   (aux_packet_bytes),
        .aux_data_valid     (aux_data_valid),
        .aux_data_ready     (aux_data_ready),
        .aux_data           (aux_data),
        .aux_data_last      (aux_data_last),
        .ack_valid          (ack_valid),
        .ack_ready          (ack_ready),
        .ack_tag            (ack_tag),
        .ack_address        (ack_address),
        .ack_write          (ack_write),
        .ack_status         (ack_status),
        .ack_data           (ack_data),
        .nack_valid         (nack_valid),
        .nack_sequence      (nack_sequence),
        .nack_session       (nack_session),
        .admit_valid        (admit_valid),
        .admit_kind         (admit_kind),
        .admit_bytes        (admit_bytes),
        .admit_grant        (admit_grant),
        .event_lost         (event_lost),
        .event_nack         (event_nack),
        .event_nack_dropped (event_nack_dropped),
        .tx_en              (tx_en),
        .tx_d               (tx_d),
        .bist_select        (bist_select[10:9]),
        .bist_access        (bist_access),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_mask          (bist_mask),
        .bist_check         (bist_check),
        .bist_expect        (bist_expect),
        .bist_error         (bist_error[10:9])
    );

    link_rx u_link_rx (
        .clk_link        (clk_link),
        .rst_link_n      (rst_link_n),
        .rx_dv           (rx_dv),
        .rx_er           (rx_er),
        .rx_d            (rx_d),
        .clk_core        (clk),
        .rst_link_core_n (rst_link_core_n),
        .src_mac         (src_mac),
        .src_ip          (src_ip),
        .config_port     (config_port),
        .request_valid   (request_valid),
        .request_ready   (request_ready),
        .request_write   (request_write),
        .request_tag     (request_tag),
        .request_address (request_address),
        .request_data    (request_data),
        .nack_valid      (nack_valid),
        .nack_sequence   (nack_sequence),
        .nack_session    (nack_session),
        .event_rx_error  (event_rx_error)
    );

    aux_port u_aux_port (
        .clk_link        (clk_link),
        .rst_link_n      (rst_link_n),
        .aux_valid       (aux_valid),
        .aux_d           (aux_d),
        .clk_core        (clk),
        .rst_core_n      (rst_core_n),
        .rst_link_core_n (rst_link_core_n),
        .scan_en         (scan_en),
        .packet_valid    (aux_packet_valid),
        .packet_bytes    (aux_packet_bytes),
        .data_valid      (aux_data_valid),
        .data_ready      (aux_data_ready),
        .data            (aux_data),
        .data_last       (aux_data_last),
        .event_drop      (event_aux_drop),
        .bist_select     (bist_select[11]),
        .bist_access     (bist_access),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .bist_mask       (bist_mask),
        .bist_check      (bist_check),
        .bist_expect     (bist_expect),
        .bist_error      (bist_error[11])
    );

    config_regs u_config_regs (
        .clk                (clk),
        .rst_n              (rst_core_n),
        .request_valid      (request_valid),
        .request_ready      (request_ready),
        .request_write      (request_write),
        .request_tag        (request_tag),
        .request_address    (request_address),
        .request_data       (request_data),
        .ack_valid          (ack_valid),
        .ack_ready          (ack_ready),
        .ack_tag            (ack_tag),
        .ack_address        (ack_address),
        .ack_write          (ack_write),
        .ack_status         (ack_status),
        .ack_data           (ack_data),
        .video_enable       (video_enable),
        .soft_reset_video   (soft_reset_video),
        .soft_reset_link    (soft_reset_link),
        .full_refresh       (full_refresh),
        .link_rate          (link_rate),
        .bucket_depth       (bucket_depth),
        .frame_overhead     (frame_overhead),
        .refresh_slice      (refresh_slice),
        .dst_mac            (dst_mac),
        .src_mac            (src_mac),
        .src_ip             (src_ip),
        .dst_ip             (dst_ip),
        .src_port           (src_port),
        .dst_port           (dst_port),
        .config_port        (config_port),
        .session            (session),
        .session_write      (session_write),
        .video_locked       (video_locked),
        .table_ready        (table_ready),
        .bist_done          (bist_done_core),
        .bist_fail          (bist_fail_core),
        .bist_fail_flags    (bist_fail_flags),
        .bucket_level       (bucket_level),
        .event_frame        (frame_start),
        .event_exact        (event_exact),
        .event_fallback     (event_fallback),
        .event_deferred     (event_deferred),
        .event_overrun      (event_overrun),
        .event_video_error  (video_error),
        .event_rx_error     (event_rx_error),
        .event_aux_drop     (event_aux_drop),
        .event_nack         (event_nack),
        .event_nack_dropped (event_nack_dropped),
        .event_lost         (event_lost),
        .event_strip_done   (event_strip_done),
        .strip_cycles       (strip_cycles),
        .event_strip_drop   (strip_drop)
    );

    mbist u_mbist (
        .clk          (clk),
        .rst_n        (rst_chip_n),
        .bist_run     (bist_run),
        .bist_select  (bist_select),
        .bist_access  (bist_access),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_mask    (bist_mask),
        .bist_check   (bist_check),
        .bist_expect  (bist_expect),
        .bist_error   (bist_error),
        .bist_done    (bist_done_core),
        .bist_fail    (bist_fail_core),
        .fail_flags   (bist_fail_flags)
    );

    // STATUS OUTPUTS
    always @(posedge clk or negedge rst_chip_n) begin
        if (!rst_chip_n) begin
            bist_done_out <= 1'b0;
            bist_fail_out <= 1'b0;
        end else begin
            bist_done_out <= bist_done_core;
            bist_fail_out <= bist_fail_core;
        end
    end

    always @(posedge clk or negedge rst_video_core_n) begin
        if (!rst_video_core_n) begin
            stat_video_out <= 1'b0;
        end else begin
            stat_video_out <= video_locked;
        end
    end

    assign bist_done  = bist_done_out;
    assign bist_fail  = bist_fail_out;
    assign stat_video = stat_video_out;

endmodule
