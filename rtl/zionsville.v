// Zionsville-KVM die: pad ring around the core.
module zionsville (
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

    wire [7:0] vid_r_core;
    wire [7:0] vid_g_core;
    wire [7:0] vid_b_core;
    wire       vid_clk_core;
    wire       vid_hsync_core;
    wire       vid_vsync_core;
    wire       vid_de_core;
    wire       tx_clk_core;
    wire       tx_en_core;
    wire [7:0] tx_d_core;
    wire       link_clk_core;
    wire       rx_dv_core;
    wire       rx_er_core;
    wire [7:0] rx_d_core;
    wire       aux_valid_core;
    wire [3:0] aux_d_core;
    wire       rst_n_core;
    wire       test_mode_core;
    wire       scan_en_core;
    wire       bist_en_core;
    wire       bist_done_core;
    wire       bist_fail_core;
    wire       stat_video_core;
    wire       clk_core_core;
    wire       tx_en_out;
    wire       bist_done_out;
    wire       bist_fail_out;
    wire       stat_video_out;

    genvar bit_index;

    // WEST: VIDEO DATA
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : west
            sg13g2_IOPadIn pad_vid_r (.pad (vid_r[bit_index]), .p2c (vid_r_core[bit_index]));
            sg13g2_IOPadIn pad_vid_g (.pad (vid_g[bit_index]), .p2c (vid_g_core[bit_index]));
            sg13g2_IOPadIn pad_vid_b (.pad (vid_b[bit_index]), .p2c (vid_b_core[bit_index]));
        end
    endgenerate

    (* keep *) sg13g2_IOPadVdd   pad_vdd_west   ();
    (* keep *) sg13g2_IOPadVss   pad_vss_west   ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_west ();

    // NORTH: VIDEO CONTROL AND TRANSMIT
    sg13g2_IOPadIn      pad_vid_clk   (.pad (vid_clk),   .p2c (vid_clk_core));
    sg13g2_IOPadIn      pad_vid_hsync (.pad (vid_hsync), .p2c (vid_hsync_core));
    sg13g2_IOPadIn      pad_vid_vsync (.pad (vid_vsync), .p2c (vid_vsync_core));
    sg13g2_IOPadIn      pad_vid_de    (.pad (vid_de),    .p2c (vid_de_core));
    sg13g2_IOPadOut16mA pad_tx_clk    (.pad (tx_clk),    .c2p (tx_clk_core));
    sg13g2_IOPadOut16mA pad_tx_en     (.pad (tx_en),     .c2p (tx_en_out));

    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : north
            sg13g2_IOPadOut16mA pad_tx_d (.pad (tx_d[bit_index]), .c2p (tx_d_core[bit_index]));
        end
    endgenerate

    (* keep *) sg13g2_IOPadVdd   pad_vdd_north_0 ();
    (* keep *) sg13g2_IOPadVss   pad_vss_north_0 ();
    (* keep *) sg13g2_IOPadVdd   pad_vdd_north_1 ();
    (* keep *) sg13g2_IOPadVss   pad_vss_north_1 ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_north ();

    // EAST: RECEIVE AND AUXILIARY
    sg13g2_IOPadOut16mA pad_link_clk  (.pad (link_clk),  .c2p (link_clk_core));
    sg13g2_IOPadIn      pad_rx_dv     (.pad (rx_dv),     .p2c (rx_dv_core));
    sg13g2_IOPadIn      pad_rx_er     (.pad (rx_er),     .p2c (rx_er_core));
    sg13g2_IOPadIn      pad_aux_valid (.pad (aux_valid), .p2c (aux_valid_core));

    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : east
            sg13g2_IOPadIn pad_rx_d (.pad (rx_d[bit_index]), .p2c (rx_d_core[bit_index]));
        end
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : east_aux
            sg13g2_IOPadIn pad_aux_d (.pad (aux_d[bit_index]), .p2c (aux_d_core[bit_index]));
        end
    endgenerate

    (* keep *) sg13g2_IOPadVdd   pad_vdd_east   ();
    (* keep *) sg13g2_IOPadVss   pad_vss_east   ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_east ();

    // SOUTH: RESET, TEST, STATUS AND CORE CLOCK
    sg13g2_IOPadIn      pad_rst_n      (.pad (rst_n),      .p2c (rst_n_core));
    sg13g2_IOPadIn      pad_test_mode  (.pad (test_mode),  .p2c (test_mode_core));
    sg13g2_IOPadIn      pad_scan_en    (.pad (scan_en),    .p2c (scan_en_core));
    sg13g2_IOPadIn      pad_bist_en    (.pad (bist_en),    .p2c (bist_en_core));
    sg13g2_IOPadOut16mA pad_bist_done  (.pad (bist_done),  .c2p (bist_done_out));
    sg13g2_IOPadOut16mA pad_bist_fail  (.pad (bist_fail),  .c2p (bist_fail_out));
    sg13g2_IOPadOut16mA pad_stat_video (.pad (stat_video), .c2p (stat_video_out));
    sg13g2_IOPadIn      pad_clk_core   (.pad (clk_core),   .p2c (clk_core_core));

    (* keep *) sg13g2_IOPadVdd   pad_vdd_south_0 ();
    (* keep *) sg13g2_IOPadVss   pad_vss_south_0 ();
    (* keep *) sg13g2_IOPadVdd   pad_vdd_south_1 ();
    (* keep *) sg13g2_IOPadVss   pad_vss_south_1 ();

    // CONTROL OUTPUTS IN TEST MODE
    // tx_en and the status flags are held low while test_mode is high. Their
    // registers sit in the scan chains, and in shift they carry chain data,
    // unknown until the chains are flushed, which a MAC on the board would
    // take as frames. The gate comes after each register, so tx_d keeps its
    // registers as the chain ends with nothing between them and the pads.
    assign tx_en_out      = tx_en_core & ~test_mode_core;
    assign bist_done_out  = bist_done_core & ~test_mode_core;
    assign bist_fail_out  = bist_fail_core & ~test_mode_core;
    assign stat_video_out = stat_video_core & ~test_mode_core;

    // CORE
    zionsville_core u_core (
        .vid_r      (vid_r_core),
        .vid_g      (vid_g_core),
        .vid_b      (vid_b_core),
        .vid_clk    (vid_clk_core),
        .vid_hsync  (vid_hsync_core),
        .vid_vsync  (vid_vsync_core),
        .vid_de     (vid_de_core),
        .tx_clk     (tx_clk_core),
        .tx_en      (tx_en_core),
        .tx_d       (tx_d_core),
        .link_clk   (link_clk_core),
        .rx_dv      (rx_dv_core),
        .rx_er      (rx_er_core),
        .rx_d       (rx_d_core),
        .aux_valid  (aux_valid_core),
        .aux_d      (aux_d_core),
        .rst_n      (rst_n_core),
        .test_mode  (test_mode_core),
        .scan_en    (scan_en_core),
        .bist_en    (bist_en_core),
        .bist_done  (bist_done_core),
        .bist_fail  (bist_fail_core),
        .stat_video (stat_video_core),
        .clk_core   (clk_core_core)
    );

endmodule
