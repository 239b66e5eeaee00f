// Two copies of link_rx, the second mutated, on the same inputs.
module link_rx_miter (
    input  wire         clk_core,
    input  wire         rst_link_core_n,
    input  wire         strobe,
    input  wire         rx_dv,
    input  wire         rx_er,
    input  wire [7:0]   rx_d,
    input  wire [47:0]  src_mac,
    input  wire [31:0]  src_ip,
    input  wire [15:0]  config_port,
    input  wire         request_ready
);

    wire        request_valid [2];
    wire        request_write [2];
    wire [15:0] request_tag [2];
    wire [7:0]  request_address [2];
    wire [31:0] request_data [2];
    wire        nack_valid [2];
    wire [15:0] nack_sequence [2];
    wire        event_rx_error [2];

    link_rx original (
        .clk_link        (1'b0),
        .rst_link_n      (1'b1),
        .rx_dv           (rx_dv),
        .rx_er           (rx_er),
        .rx_d            (rx_d),
        .clk_core        (clk_core),
        .rst_link_core_n (rst_link_core_n),
        .src_mac         (src_mac),
        .src_ip          (src_ip),
        .config_port     (config_port),
        .request_valid   (request_valid[0]),
        .request_ready   (request_ready),
        .request_write   (request_write[0]),
        .request_tag     (request_tag[0]),
        .request_address (request_address[0]),
        .request_data    (request_data[0]),
        .nack_valid      (nack_valid[0]),
        .nack_sequence   (nack_sequence[0]),
        .event_rx_error  (event_rx_error[0])
    );

    link_rx_mutant mutant (
        .clk_link        (1'b0),
        .rst_link_n      (1'b1),
        .rx_dv           (rx_dv),
        .rx_er           (rx_er),
        .rx_d            (rx_d),
        .clk_core        (clk_core),
        .rst_link_core_n (rst_link_core_n),
        .src_mac         (src_mac),
        .src_ip          (src_ip),
        .config_port     (config_port),
        .request_valid   (request_valid[1]),
        .request_ready   (request_ready),
        .request_write   (request_write[1]),
        .request_tag     (request_tag[1]),
        .request_address (request_address[1]),
        .request_data    (request_data[1]),
        .nack_valid      (nack_valid[1]),
        .nack_sequence   (nack_sequence[1]),
        .event_rx_error  (event_rx_error[1])
    );

    always_comb begin
        assert (request_valid[0] == request_valid[1]);
        assert (request_write[0] == request_write[1]);
        assert (request_tag[0] == request_tag[1]);
        assert (request_address[0] == request_address[1]);
        assert (request_data[0] == request_data[1]);
        assert (nack_valid[0] == nack_valid[1]);
        assert (nack_sequence[0] == nack_sequence[1]);
        assert (event_rx_error[0] == event_rx_error[1]);
    end

endmodule

// The link side is cut: the parser sees any byte on any core cycle, which
// covers every sequence the real clock crossing can hand it.
module link_transfer #(
    parameter WIDTH = 8
) (
    input  wire             clk_link,
    input  wire             rst_link_n,
    input  wire [WIDTH-1:0] link_data,
    input  wire             clk_core,
    input  wire             rst_core_n,
    output wire             core_strobe,
    output wire [WIDTH-1:0] core_data
);

    assign core_strobe = link_rx_miter.strobe;
    assign core_data   = link_data;

endmodule
