// Header words of a packet, with its IPv4 checksum summed over three cycles.
module packet_header (
    input  wire         clk,
    input  wire         rst_n,

    // PACKET: held from capture to the last header word
    input  wire         capture,           // a packet is chosen: sample the IP addresses
    input  wire [1:0]   source,
    input  wire [10:0]  payload_bytes,
    input  wire [15:0]  sequence_number,
    input  wire [2:0]   word_index,
    output reg  [63:0]  word,

    // TEMPLATE
    input  wire [47:0]  dst_mac,
    input  wire [47:0]  src_mac,
    input  wire [31:0]  src_ip,
    input  wire [31:0]  dst_ip,
    input  wire [15:0]  src_port,
    input  wire [15:0]  dst_port,

    // TYPE-SPECIFIC FIELDS, read from the source while it offers the packet
    input  wire [12:0]  tile_index,
    input  wire [1:0]   tile_mode,
    input  wire [13:0]  tile_bits,
    input  wire [15:0]  tile_frame,
    input  wire [10:0]  aux_bytes,
    input  wire [15:0]  ack_tag,
    input  wire [7:0]   ack_address,
    input  wire         ack_write,
    input  wire         ack_status,
    input  wire [31:0]  ack_data,
    input  wire [15:0]  lost_sequence,
    input  wire [15:0]  session
);

    localparam [1:0] SOURCE_VIDEO = 2'd0;
    localparam [1:0] SOURCE_AUX   = 2'd1;
    localparam [1:0] SOURCE_ACK   = 2'd2;

    // 0x4500 + 0x4000 (DF) + 0x4011 (TTL, UDP) + 42 bytes of IPv4 total length
    localparam [15:0] CHECKSUM_BASE = 16'hC53B;

    reg  [31:0] src_ip_held;
    reg  [31:0] dst_ip_held;
    reg  [10:0] ip_length;
    reg  [10:0] udp_length;
    reg  [18:0] checksum_sum;
    reg  [16:0] checksum_fold;
    reg  [15:0] checksum;
    reg  [7:0]  packet_type;
    reg  [7:0]  byte_43;
    reg  [15:0] field_46;
    reg  [15:0] field_48;
    reg  [15:0] field_50;
    reg  [31:0] field_52;

    // ADDRESSES
    // The checksum and the address bytes must agree even if SRC_IP or DST_IP
    // is written while the header is built, so both come from this copy.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            src_ip_held <= 32'd0;
            dst_ip_held <= 32'd0;
        end else if (capture) begin
            src_ip_held <= src_ip;
            dst_ip_held <= dst_ip;
        end
    end

    // LENGTHS AND CHECKSUM
    // Each stage follows its inputs every cycle; the writer leaves at least
    // four cycles between the capture and word 3.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ip_length     <= 11'd0;
            udp_length    <= 11'd0;
            checksum_sum  <= 19'd0;
            checksum_fold <= 17'd0;
            checksum      <= 16'd0;
        end else begin
            ip_length     <= payload_bytes + 11'd42;
            udp_length    <= payload_bytes + 11'd22;
            checksum_sum  <= {3'd0, CHECKSUM_BASE} + {8'd0, payload_bytes}
                           + {3'd0, src_ip_held[31:16]} + {3'd0, src_ip_held[15:0]}
                           + {3'd0, dst_ip_held[31:16]} + {3'd0, dst_ip_held[15:0]};
            checksum_fold <= {1'b0, checksum_sum[15:0]} + {14'd0, checksum_sum[18:16]};
            checksum      <= ~(checksum_fold[15:0] + {15'd0, checksum_fold[16]});
        end
    end

    // TYPE-SPECIFIC BYTES
    always @(*) begin
        packet_type = {6'd0, source} + 8'd1;
        byte_43     = 8'd0;
        field_46    = lost_sequence;
        field_48    = 16'd0;
        field_50    = 16'd0;
        field_52    = {session, 16'd0};
        case (source)
            SOURCE_VIDEO: begin
                byte_43  = {6'd0, tile_mode};
                field_46 = tile_frame;
                field_48 = {3'd0, tile_index};
                field_50 = {2'd0, tile_bits};
            end
            SOURCE_AUX: begin
                field_46 = {5'd0, aux_bytes};
            end
            SOURCE_ACK: begin
                byte_43  = {7'd0, ack_status};
                field_46 = ack_tag;
                field_48 = {ack_address, 7'd0, ack_write};
                field_50 = session;
                field_52 = ack_data;
            end
            default: begin
            end
        endcase
    end

    // WORDS: byte 0 of the frame in bits 63:56
    always @(*) begin
        case (word_index)
            3'd0:    word = {dst_mac, src_mac[47:32]};
            3'd1:    word = {src_mac[31:0], 16'h0800, 8'h45, 8'h00};
            3'd2:    word = {5'd0, ip_length, 16'h0000, 16'h4000, 8'd64, 8'd17};
            3'd3:    word = {checksum, src_ip_held, dst_ip_held[31:16]};
            3'd4:    word = {dst_ip_held[15:0], src_port, dst_port, 5'd0, udp_length};
            3'd5:    word = {16'h0000, packet_type, byte_43, sequence_number, field_46};
            default: word = {field_48, field_50, field_52};
        endcase
    end

endmodule
