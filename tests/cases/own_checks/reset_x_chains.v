// Small stand-in for the stitched chip top, in kit cells, to show the reset X check judging shift mode.
// Eight chains enter on vid_g and end on the tx_d registers, each behind 64
// cells without reset, and the tx_en register sits in chain 7 with its
// output held low in test mode. With RESET_X_UNGATED, tx_en comes straight
// from its register.
`timescale 1ns/1ps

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

    localparam UNRESET_CELLS = 64;

    wire clk;
    wire reset_n;
    wire test;
    wire shift;
    wire high;
    wire low;
    wire running;
    wire divided;
    wire divided_n;
    wire [7:0] scan_in;
    wire [7:0] chain_out;
    wire tx_enable;

    sg13g2_IOPadIn pad_clk_core (.pad (clk_core), .p2c (clk));
    sg13g2_IOPadIn pad_rst_n (.pad (rst_n), .p2c (reset_n));
    sg13g2_IOPadIn pad_test_mode (.pad (test_mode), .p2c (test));
    sg13g2_IOPadIn pad_scan_en (.pad (scan_en), .p2c (shift));
    sg13g2_tiehi tie_high (.L_HI (high));
    sg13g2_tielo tie_low (.L_LO (low));

    // FORWARDED CLOCKS
    sg13g2_dfrbpq_1 run_flop (.CLK (clk), .D (high), .RESET_B (reset_n), .Q (running));
    sg13g2_slgcp_1 tx_gate (.CLK (clk), .GATE (running), .SCE (1'b0), .GCLK (tx_clk));
    sg13g2_dfrbpq_1 divider (.CLK (clk), .D (divided_n), .RESET_B (reset_n), .Q (divided));
    sg13g2_inv_1 divider_inverter (.A (divided), .Y (divided_n));
    assign link_clk = divided;

    // CHAINS
    // The cells without reset hold their value outside shift.
    genvar chain;
    genvar position;
    generate
        for (chain = 0; chain < 8; chain = chain + 1) begin : chains
            wire [UNRESET_CELLS:0] link;
            sg13g2_IOPadIn pad_vid_g (.pad (vid_g[chain]), .p2c (link[0]));
            for (position = 0; position < UNRESET_CELLS; position = position + 1) begin : cells
                sg13g2_sdfrbpq_1 unreset_flop (.CLK (clk), .D (link[position + 1]), .RESET_B (high),
                                               .SCD (link[position]), .SCE (shift), .Q (link[position + 1]));
            end
            assign chain_out[chain] = link[UNRESET_CELLS];
        end
    endgenerate

    // TRANSMIT PORT
    sg13g2_sdfrbpq_1 tx_en_flop (.CLK (clk), .D (low), .RESET_B (reset_n), .SCD (chain_out[7]), .SCE (shift),
                                 .Q (tx_enable));
    generate
        for (chain = 0; chain < 8; chain = chain + 1) begin : transmit
            sg13g2_sdfrbpq_1 tx_d_flop (.CLK (clk), .D (low), .RESET_B (reset_n),
                                        .SCD (chain == 7 ? tx_enable : chain_out[chain]), .SCE (shift),
                                        .Q (tx_d[chain]));
        end
    endgenerate
`ifdef RESET_X_UNGATED
    assign tx_en = tx_enable;
`else
    sg13g2_nor2b_1 tx_en_gate (.A (test), .B_N (tx_enable), .Y (tx_en));
`endif

    // STATUS FLAGS
    sg13g2_dfrbpq_1 bist_done_flop (.CLK (clk), .D (low), .RESET_B (reset_n), .Q (bist_done));
    sg13g2_dfrbpq_1 bist_fail_flop (.CLK (clk), .D (low), .RESET_B (reset_n), .Q (bist_fail));
    sg13g2_dfrbpq_1 video_flop (.CLK (clk), .D (low), .RESET_B (reset_n), .Q (stat_video));

endmodule
