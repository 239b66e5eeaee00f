// Packet builder, retransmit ring, descriptor table, transmit engine and replay.
module packetizer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // HEADER TEMPLATE
    input  wire [47:0]  dst_mac,
    input  wire [47:0]  src_mac,
    input  wire [31:0]  src_ip,
    input  wire [31:0]  dst_ip,
    input  wire [15:0]  src_port,
    input  wire [15:0]  dst_port,

    // SESSION
    input  wire [15:0]  session,
    input  wire         session_write,

    // VIDEO TILES
    input  wire         tile_valid,
    output wire         tile_ready,
    input  wire [12:0]  tile_index,
    input  wire [1:0]   tile_mode,
    input  wire [13:0]  tile_bits,
    input  wire [15:0]  tile_frame,
    input  wire         tile_data_valid,
    output wire         tile_data_ready,
    input  wire [63:0]  tile_data,
    // verilator lint_off UNUSEDSIGNAL
    input  wire         tile_data_last,    // the word count from tile_bits ends the packet
    // verilator lint_on UNUSEDSIGNAL

    // AUXILIARY PACKETS
    input  wire         aux_packet_valid,
    input  wire [10:0]  aux_packet_bytes,
    input  wire         aux_data_valid,
    output wire         aux_data_ready,
    input  wire [63:0]  aux_data,          // first byte in bits 63:56
    // verilator lint_off UNUSEDSIGNAL
    input  wire         aux_data_last,     // the word count from aux_packet_bytes ends the packet
    // verilator lint_on UNUSEDSIGNAL

    // ACKNOWLEDGEMENTS
    input  wire         ack_valid,
    output wire         ack_ready,
    input  wire [15:0]  ack_tag,
    input  wire [7:0]   ack_address,
    input  wire         ack_write,
    input  wire         ack_status,
    input  wire [31:0]  ack_data,

    // NACKS
    input  wire         nack_valid,
    input  wire [15:0]  nack_sequence,
    input  wire [15:0]  nack_session,

    // RATE CONTROL
    output wire         admit_valid,
    output wire [1:0]   admit_kind,
    output wire [10:0]  admit_bytes,
    input  wire         admit_grant,

    // EVENTS
    output wire         event_lost,        // also starts the table sweep
    output wire         event_nack,
    output wire         event_nack_dropped,

    // TRANSMIT PORT: straight from the output registers
    output wire         tx_en,
    output wire [7:0]   tx_d,

    // BIST: rtx_0, rtx_1
    input  wire [1:0]   bist_select,
    input  wire         bist_access,
    input  wire         bist_write,
    input  wire [9:0]   bist_address,
    input  wire         bist_data,
    input  wire         bist_mask,
    input  wire         bist_check,
    input  wire         bist_expect,
    output wire [1:0]   bist_error
);
    localparam [63:0] ALL_BITS = {64{1'b1}};

    // TRANSMIT OUTPUT REGISTERS: last cells of the scan chains, nothing after them
    reg         tx_enable_out;
    reg  [7:0]  tx_data_out;

    // RING PORT: every macro input comes from these registers
    reg         port_enable;
    reg         port_write;
    reg  [10:0] port_address;
    reg  [63:0] port_data;
    reg         read_bank;
    reg  [63:0] read_word;
    wire [63:0] read_data_0;
    wire [63:0] read_data_1;

    // WRITER
    wire        writer_enable;
    wire [10:0] writer_word;
    wire [63:0] writer_data;
    wire        header_capture;
    wire [1:0]  header_source;
    wire [10:0] header_payload;
    wire [2:0]  header_index;
    wire [63:0] header_word;
    wire        aux_taken;
    wire        lost_taken;

    // DESCRIPTORS
    wire        record;
    wire        complete;
    wire        invalidate;
    wire [15:0] next_sequence;
    wire        ring_empty;
    wire        table_full;
    wire        oldest_sent;
    wire        first_sent;
    wire        unsent;
    wire        lookup_turn;
    wire        lookup_replayable;
    wire [10:0] start_read;

    // NACKS, REPLAY AND LOST ANSWERS
    wire        nack_waiting;
    wire        nack_current;
    wire [15:0] nack_head;
    wire        nack_pop;
    wire        lost_pending;
    wire [15:0] lost_sequence;
    wire        replay_request;
    wire [10:0] replay_bytes;
    wire        replay_taken;
    wire        replay_active;
    wire [10:0] replay_word;

    // ADMISSION
    wire        replay_admitted;
    wire        lost_admitted;
    wire        ack_admitted;
    wire        aux_admitted;

    // TRANSMIT
    wire        read_request;
    wire [10:0] read_address;
    wire        loading;
    wire [2:0]  byte_index;
    reg  [7:0]  next_byte;

    packet_admission u_admission (
        .clk             (clk),
        .rst_n           (rst_n),
        .replay_request  (replay_request),
        .replay_bytes    (replay_bytes),
        .lost_request    (lost_pending),
        .ack_request     (ack_valid),
        .aux_request     (aux_packet_valid),
        .aux_bytes       (aux_packet_bytes),
        .replay_admitted (replay_admitted),
        .lost_admitted   (lost_admitted),
        .ack_admitted    (ack_admitted),
        .aux_admitted    (aux_admitted),
        .replay_taken    (replay_taken),
        .lost_taken      (lost_taken),
        .ack_taken       (ack_ready),
        .aux_taken       (aux_taken),
        .admit_valid     (admit_valid),
        .admit_kind      (admit_kind),
        .admit_bytes     (admit_bytes),
        .admit_grant     (admit_grant)
    );

    packet_writer u_writer (
        .clk              (clk),
        .rst_n            (rst_n),
        .tile_valid       (tile_valid),
        .tile_ready       (tile_ready),
        .tile_bits        (tile_bits),
        .tile_data_valid  (tile_data_valid),
        .tile_data_ready  (tile_data_ready),
        .tile_data        (tile_data),
        .aux_packet_bytes (aux_packet_bytes),
        .aux_data_valid   (aux_data_valid),
        .aux_data_ready   (aux_data_ready),
        .aux_data         (aux_data),
        .ack_ready        (ack_ready),
        .aux_taken        (aux_taken),
        .lost_taken       (lost_taken),
        .lost_admitted    (lost_admitted),
        .ack_admitted     (ack_admitted),
        .aux_admitted     (aux_admitted),
        .header_capture   (header_capture),
        .source           (header_source),
        .payload_bytes    (header_payload),
        .header_index     (header_index),
        .header_word      (header_word),
        .record           (record),
        .complete         (complete),
        .invalidate       (invalidate),
        .oldest_start     (start_read),
        .table_busy       (lookup_turn),
        .ring_empty       (ring_empty),
        .table_full       (table_full),
        .oldest_sent      (oldest_sent),
        .replay_active    (replay_active),
        .replay_word      (replay_word),
        .port_busy        (read_request),
        .write_enable     (writer_enable),
        .write_word       (writer_word),
        .write_data       (writer_data)
    );

    packet_header u_header (
        .clk             (clk),
        .rst_n           (rst_n),
        .capture         (header_capture),
        .source          (header_source),
        .payload_bytes   (header_payload),
        .sequence_number (next_sequence),
        .word_index      (header_index),
        .word            (header_word),
        .dst_mac         (dst_mac),
        .src_mac         (src_mac),
        .src_ip          (src_ip),
        .dst_ip          (dst_ip),
        .src_port        (src_port),
        .dst_port        (dst_port),
        .tile_index      (tile_index),
        .tile_mode       (tile_mode),
        .tile_bits       (tile_bits),
        .tile_frame      (tile_frame),
        .aux_bytes       (aux_packet_bytes),
        .ack_tag         (ack_tag),
        .ack_address     (ack_address),
        .ack_write       (ack_write),
        .ack_status      (ack_status),
        .ack_data        (ack_data),
        .lost_sequence   (lost_sequence),
        .session         (session)
    );

    packet_descriptors u_descriptors (
        .clk               (clk),
        .rst_n             (rst_n),
        .record            (record),
        .record_start      (writer_word),
        .complete          (complete),
        .invalidate        (invalidate),
        .session_write     (session_write),
        .next_sequence     (next_sequence),
        .start_read        (start_read),
        .ring_empty        (ring_empty),
        .table_full        (table_full),
        .oldest_sent       (oldest_sent),
        .first_sent        (first_sent),
        .unsent            (unsent),
        .lookup_turn       (lookup_turn),
        .lookup_sequence   (nack_head),
        .lookup_replayable (lookup_replayable)
    );

    // A session of 0 names no numbering, so no NACK is taken while it holds.
    assign nack_current = (nack_session == session) & (session != 16'd0);

    packet_nack_queue u_nack_queue (
        .clk                (clk),
        .rst_n              (rst_n),
        .nack_valid         (nack_valid),
        .nack_sequence      (nack_sequence),
        .nack_current       (nack_current),
        .head_valid         (nack_waiting),
        .head_sequence      (nack_head),
        .pop                (nack_pop),
        .event_nack         (event_nack),
        .event_nack_dropped (event_nack_dropped)
    );

    packet_transmit u_transmit (
        .clk               (clk),
        .rst_n             (rst_n),
        .nack_waiting      (nack_waiting),
        .nack_sequence     (nack_head),
        .nack_pop          (nack_pop),
        .lookup_turn       (lookup_turn),
        .lookup_replayable (lookup_replayable),
        .lookup_start      (start_read),
        .unsent            (unsent),
        .first_sent        (first_sent),
        .lost_pending      (lost_pending),
        .lost_sequence     (lost_sequence),
        .lost_taken        (lost_taken),
        .event_lost        (event_lost),
        .replay_request    (replay_request),
        .replay_bytes      (replay_bytes),
        .replay_admitted   (replay_admitted),
        .replay_taken      (replay_taken),
        .replay_active     (replay_active),
        .frame_word        (replay_word),
        .read_request      (read_request),
        .read_address      (read_address),
        .ip_length         (read_word[58:48]),
        .loading           (loading),
        .byte_index        (byte_index)
    );

    // RING PORT
    // Reads of the transmit engine have the port; the writer waits a cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable  <= 1'b0;
            port_write   <= 1'b0;
            port_address <= 11'd0;
            read_bank    <= 1'b0;
        end else begin
            port_enable  <= read_request | writer_enable;
            port_write   <= ~read_request;
            port_address <= read_request ? read_address : writer_word;
            if (port_enable & ~port_write) begin
                read_bank <= port_address[10];
            end
        end
    end

    always @(posedge clk) begin
        port_data <= writer_data;
    end

    sram_1024x64 rtx_0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (port_enable & ~port_address[10]),
        .write        (port_write),
        .address      (port_address[9:0]),
        .write_data   (port_data),
        .write_mask   (ALL_BITS),
        .read_data    (read_data_0),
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

    sram_1024x64 rtx_1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (port_enable & port_address[10]),
        .write        (port_write),
        .address      (port_address[9:0]),
        .write_data   (port_data),
        .write_mask   (ALL_BITS),
        .read_data    (read_data_1),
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

    // READ CAPTURE
    // DOUT holds until the next read of its macro, so the word register
    // follows the bank of the last read every cycle, with no enable in the
    // way of the late DOUT.
    always @(posedge clk) begin
        read_word <= read_bank ? read_data_1 : read_data_0;
    end

    // OUTPUT BYTES
    always @(*) begin
        case (byte_index)
            3'd0:    next_byte = read_word[63:56];
            3'd1:    next_byte = read_word[55:48];
            3'd2:    next_byte = read_word[47:40];
            3'd3:    next_byte = read_word[39:32];
            3'd4:    next_byte = read_word[31:24];
            3'd5:    next_byte = read_word[23:16];
            3'd6:    next_byte = read_word[15:8];
            default: next_byte = read_word[7:0];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_enable_out <= 1'b0;
            tx_data_out   <= 8'd0;
        end else begin
            tx_enable_out <= loading;
            tx_data_out   <= loading ? next_byte : 8'd0;
        end
    end

    assign tx_en = tx_enable_out;
    assign tx_d  = tx_data_out;

endmodule
