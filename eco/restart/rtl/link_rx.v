// Receive port registers, frame parser, NACK and configuration extraction.
module link_rx (
    input  wire         clk_link,
    input  wire         rst_link_n,
    input  wire         rx_dv,
    input  wire         rx_er,
    input  wire [7:0]   rx_d,

    input  wire         clk_core,
    input  wire         rst_link_core_n,
    input  wire [47:0]  src_mac,
    input  wire [31:0]  src_ip,
    input  wire [15:0]  config_port,

    output wire         request_valid,
    input  wire         request_ready,
    output wire         request_write,
    output wire [15:0]  request_tag,
    output wire [7:0]   request_address,
    output wire [31:0]  request_data,

    output wire         nack_valid,        // one sequence number a cycle
    output wire [15:0]  nack_sequence,
    output wire [15:0]  nack_session,

    output wire         event_rx_error
);

    localparam [1:0] KIND_OTHER = 2'd0;
    localparam [1:0] KIND_WRITE = 2'd1;
    localparam [1:0] KIND_READ  = 2'd2;
    localparam [1:0] KIND_NACK  = 2'd3;

    // RECEIVE PORT
    wire        byte_strobe;
    wire [9:0]  rx_word;
    wire        rx_valid;
    wire        rx_error;
    wire [7:0]  rx_byte;

    // PARSER
    reg         in_frame;
    reg  [5:0]  byte_count;                // saturates at 63
    reg         frame_ignored;             // for another MAC or port
    reg         frame_bad;
    reg  [1:0]  kind;
    reg         nack_double;
    reg  [15:0] field_tag;                 // bytes 44 and 45
    reg  [15:0] field_second;              // bytes 46 and 47
    reg  [31:0] field_data;                // bytes 48 to 51
    wire        take;
    wire        frame_end;
    wire [5:0]  position;
    reg  [7:0]  expected;
    reg         check_silent;
    reg         check_error;
    wire        mismatch;
    reg  [1:0]  kind_decoded;
    wire        type_bad;
    wire        count_bad;
    wire        ignored_base;
    wire        bad_base;
    wire        running;
    reg  [5:0]  length_needed;
    wire        long_enough;
    wire        accepted;
    wire        is_request;

    // REQUEST QUEUE
    reg         queue_valid_0;
    reg         queue_valid_1;
    reg         queue_write_0;
    reg  [15:0] queue_tag_0;
    reg  [7:0]  queue_address_0;
    reg  [31:0] queue_data_0;
    reg         queue_write_1;
    reg  [15:0] queue_tag_1;
    reg  [7:0]  queue_address_1;
    reg  [31:0] queue_data_1;
    wire        pop;
    wire        push;
    wire        push_taken;
    wire        load_0_from_1;
    wire        load_0_new;
    wire        load_1_new;
    wire [1:0]  queue_count;
    wire [1:0]  queue_count_next;

    // OUTPUTS
    reg         nack_pulse;
    reg         nack_second_phase;
    reg         nack_second_pending;
    reg         rx_error_pulse;

    link_transfer #(
        .WIDTH (10)
    ) receive_port (
        .clk_link    (clk_link),
        .rst_link_n  (rst_link_n),
        .link_data   ({rx_dv, rx_er, rx_d}),
        .clk_core    (clk_core),
        .rst_core_n  (rst_link_core_n),
        .core_strobe (byte_strobe),
        .core_data   (rx_word)
    );

    assign rx_valid = rx_word[9];
    assign rx_error = rx_word[8];
    assign rx_byte  = rx_word[7:0];

    // FRAME BOUNDARIES
    assign take      = byte_strobe & rx_valid;
    assign frame_end = byte_strobe & ~rx_valid & in_frame;
    assign position  = in_frame ? byte_count : 6'd0;

    // HEADER CHECKS
    always @(*) begin
        expected     = 8'h00;
        check_silent = 1'b0;
        check_error  = 1'b0;
        case (position)
            6'd0: begin
                expected     = src_mac[47:40];
                check_silent = 1'b1;
            end
            6'd1: begin
                expected     = src_mac[39:32];
                check_silent = 1'b1;
            end
            6'd2: begin
                expected     = src_mac[31:24];
                check_silent = 1'b1;
            end
            6'd3: begin
                expected     = src_mac[23:16];
                check_silent = 1'b1;
            end
            6'd4: begin
                expected     = src_mac[15:8];
                check_silent = 1'b1;
            end
            6'd5: begin
                expected     = src_mac[7:0];
                check_silent = 1'b1;
            end
            6'd12: begin
                expected    = 8'h08;
                check_error = 1'b1;
            end
            6'd13: begin
                expected    = 8'h00;
                check_error = 1'b1;
            end
            6'd14: begin
                expected    = 8'h45;
                check_error = 1'b1;
            end
            6'd23: begin
                expected    = 8'h11;
                check_error = 1'b1;
            end
            6'd30: begin
                expected    = src_ip[31:24];
                check_error = 1'b1;
            end
            6'd31: begin
                expected    = src_ip[23:16];
                check_error = 1'b1;
            end
            6'd32: begin
                expected    = src_ip[15:8];
                check_error = 1'b1;
            end
            6'd33: begin
                expected    = src_ip[7:0];
                check_error = 1'b1;
            end
            6'd36: begin
                expected     = config_port[15:8];
                check_silent = 1'b1;
            end
            6'd37: begin
                expected     = config_port[7:0];
                check_silent = 1'b1;
            end
            default: begin
                expected = 8'h00;
            end
        endcase
    end

    assign mismatch = rx_byte != expected;

    always @(*) begin
        case (rx_byte)
            8'h10:   kind_decoded = KIND_WRITE;
            8'h11:   kind_decoded = KIND_READ;
            8'h20:   kind_decoded = KIND_NACK;
            default: kind_decoded = KIND_OTHER;
        endcase
    end

    assign type_bad  = (position == 6'd42) & (kind_decoded == KIND_OTHER);
    assign count_bad = (position == 6'd43) & (kind == KIND_NACK) & (rx_byte != 8'd1) & (rx_byte != 8'd2);

    // FRAME STATE
    // The first mismatch decides: a silent one (MAC or port) hides any later
    // error, and an error hides a later silent mismatch.
    assign ignored_base = in_frame & frame_ignored;
    assign bad_base     = in_frame & frame_bad;
    assign running      = ~ignored_base & ~bad_base;

    // Out of reset the parser counts itself inside an ignored frame, so a
    // frame whose rx_dv rose before the release is dropped whole.
    always @(posedge clk_core or negedge rst_link_core_n) begin
        if (!rst_link_core_n) begin
            in_frame      <= 1'b1;
            byte_count    <= 6'd0;
            frame_ignored <= 1'b1;
            frame_bad     <= 1'b0;
        end else if (take) begin
            in_frame      <= 1'b1;
            frame_ignored <= ignored_base | (running & ~rx_error & check_silent & mismatch);
            frame_bad     <= bad_base | (running & (rx_error | (check_error & mismatch) | type_bad | count_bad));
            if (position != 6'd63) begin
                byte_count <= position + 6'd1;
            end
        end else if (frame_end) begin
            in_frame <= 1'b0;
        end
    end

    // FIELDS
    always @(posedge clk_core or negedge rst_link_core_n) begin
        if (!rst_link_core_n) begin
            kind        <= KIND_OTHER;
            nack_double <= 1'b0;
        end else if (take && position == 6'd42) begin
            kind <= kind_decoded;
        end else if (take && position == 6'd43) begin
            nack_double <= rx_byte == 8'd2;
        end
    end

    always @(posedge clk_core) begin
        if (take) begin
            case (position)
                6'd44: field_tag[15:8] <= rx_byte;
                6'd45: field_tag[7:0] <= rx_byte;
                6'd46: field_second[15:8] <= rx_byte;
                6'd47: field_second[7:0] <= rx_byte;
                6'd48: field_data[31:24] <= rx_byte;
                6'd49: field_data[23:16] <= rx_byte;
                6'd50: field_data[15:8] <= rx_byte;
                6'd51: field_data[7:0] <= rx_byte;
                default: begin
                end
            endcase
        end
    end

    // FRAME END
    // Every kind needs at least 46 bytes, so a frame too short to carry its
    // type byte never meets a kind left from an earlier frame.
    always @(*) begin
        case (kind)
            KIND_WRITE: length_needed = 6'd52;
            KIND_READ:  length_needed = 6'd47;
            default:    length_needed = 6'd50;
        endcase
    end

    assign long_enough = byte_count >= length_needed;
    assign accepted    = frame_end & ~frame_ignored & ~frame_bad & long_enough;
    assign is_request  = (kind == KIND_WRITE) | (kind == KIND_READ);

    // REQUEST QUEUE
    assign pop              = queue_valid_0 & request_ready;
    assign push             = accepted & is_request;
    assign push_taken       = push & (~queue_valid_1 | pop);
    assign queue_count      = {queue_valid_1, queue_valid_0 & ~queue_valid_1};
    assign queue_count_next = queue_count - {1'b0, pop} + {1'b0, push_taken};
    assign load_0_from_1    = pop & queue_valid_1;
    assign load_0_new       = push_taken & ~queue_valid_1 & (pop | ~queue_valid_0);
    assign load_1_new       = push_taken & ((pop & queue_valid_1) | (~pop & queue_valid_0));

    always @(posedge clk_core or negedge rst_link_core_n) begin
        if (!rst_link_core_n) begin
            queue_valid_0 <= 1'b0;
            queue_valid_1 <= 1'b0;
        end else begin
            queue_valid_0 <= queue_count_next != 2'd0;
            queue_valid_1 <= queue_count_next == 2'd2;
        end
    end

    always @(posedge clk_core) begin
        if (load_0_from_1) begin
            queue_write_0   <= queue_write_1;
            queue_tag_0     <= queue_tag_1;
            queue_address_0 <= queue_address_1;
            queue_data_0    <= queue_data_1;
        end else if (load_0_new) begin
            queue_write_0   <= kind == KIND_WRITE;
            queue_tag_0     <= field_tag;
            queue_address_0 <= field_second[15:8];
            queue_data_0    <= field_data;
        end
        if (load_1_new) begin
            queue_write_1   <= kind == KIND_WRITE;
            queue_tag_1     <= field_tag;
            queue_address_1 <= field_second[15:8];
            queue_data_1    <= field_data;
        end
    end

    assign request_valid   = queue_valid_0;
    assign request_write   = queue_write_0;
    assign request_tag     = queue_tag_0;
    assign request_address = queue_address_0;
    assign request_data    = queue_data_0;

    // NACKS
    always @(posedge clk_core or negedge rst_link_core_n) begin
        if (!rst_link_core_n) begin
            nack_pulse          <= 1'b0;
            nack_second_phase   <= 1'b0;
            nack_second_pending <= 1'b0;
        end else if (accepted & (kind == KIND_NACK)) begin
            nack_pulse          <= 1'b1;
            nack_second_phase   <= 1'b0;
            nack_second_pending <= nack_double;
        end else begin
            nack_pulse          <= nack_second_pending;
            nack_second_phase   <= nack_second_pending;
            nack_second_pending <= 1'b0;
        end
    end

    assign nack_valid    = nack_pulse;
    assign nack_sequence = nack_second_phase ? field_second : field_tag;
    assign nack_session  = field_data[31:16];

    // ERRORS
    always @(posedge clk_core or negedge rst_link_core_n) begin
        if (!rst_link_core_n) begin
            rx_error_pulse <= 1'b0;
        end else begin
            rx_error_pulse <= (frame_end & ~frame_ignored & (frame_bad | ~long_enough)) | (push & ~push_taken);
        end
    end

    assign event_rx_error = rx_error_pulse;

endmodule
