// Register file, acknowledgement requests, soft resets and counters.
module config_regs (
    input  wire         clk,
    input  wire         rst_n,

    // REQUESTS
    input  wire         request_valid,
    output wire         request_ready,
    input  wire         request_write,
    input  wire [15:0]  request_tag,
    input  wire [7:0]   request_address,
    input  wire [31:0]  request_data,

    // ACKNOWLEDGEMENTS
    output wire         ack_valid,
    input  wire         ack_ready,
    output wire [15:0]  ack_tag,
    output wire [7:0]   ack_address,
    output wire         ack_write,
    output wire         ack_status,
    output wire [31:0]  ack_data,

    // CONTROL
    output wire         video_enable,
    output wire         soft_reset_video,  // 16-cycle pulses
    output wire         soft_reset_link,
    output wire         full_refresh,      // one-cycle pulse
    output wire [31:0]  link_rate,
    output wire [15:0]  bucket_depth,
    output wire [7:0]   frame_overhead,
    output wire [12:0]  refresh_slice,
    output wire [47:0]  dst_mac,
    output wire [47:0]  src_mac,
    output wire [31:0]  src_ip,
    output wire [31:0]  dst_ip,
    output wire [15:0]  src_port,
    output wire [15:0]  dst_port,
    output wire [15:0]  config_port,
    output wire [15:0]  session,
    output wire         session_write,     // the write cycle

    // STATUS
    input  wire         video_locked,
    input  wire         table_ready,
    input  wire         bist_done,
    input  wire         bist_fail,
    input  wire [11:0]  bist_fail_flags,
    input  wire [31:0]  bucket_level,
    input  wire         event_frame,
    input  wire         event_exact,
    input  wire         event_fallback,
    input  wire         event_deferred,
    input  wire         event_overrun,
    input  wire         event_video_error,
    input  wire         event_rx_error,
    input  wire         event_aux_drop,
    input  wire         event_nack,
    input  wire         event_nack_dropped,
    input  wire         event_lost,
    input  wire         event_strip_done,
    input  wire [15:0]  strip_cycles,
    input  wire         event_strip_drop
);

    // ADDRESSES
    localparam [7:0] ADDR_ID               = 8'h00;
    localparam [7:0] ADDR_CONTROL          = 8'h01;
    localparam [7:0] ADDR_STATUS           = 8'h02;
    localparam [7:0] ADDR_BIST_FAIL        = 8'h03;
    localparam [7:0] ADDR_LINK_RATE        = 8'h04;
    localparam [7:0] ADDR_BUCKET_DEPTH     = 8'h05;
    localparam [7:0] ADDR_FRAME_OVERHEAD   = 8'h06;
    localparam [7:0] ADDR_REFRESH_SLICE    = 8'h07;
    localparam [7:0] ADDR_DST_MAC_HI       = 8'h08;
    localparam [7:0] ADDR_DST_MAC_LO       = 8'h09;
    localparam [7:0] ADDR_SRC_MAC_HI       = 8'h0A;
    localparam [7:0] ADDR_SRC_MAC_LO       = 8'h0B;
    localparam [7:0] ADDR_SRC_IP           = 8'h0C;
    localparam [7:0] ADDR_DST_IP           = 8'h0D;
    localparam [7:0] ADDR_UDP_PORTS        = 8'h0E;
    localparam [7:0] ADDR_CONFIG_PORT      = 8'h0F;
    localparam [7:0] ADDR_FRAME_COUNT      = 8'h10;
    localparam [7:0] ADDR_TILES_EXACT      = 8'h11;
    localparam [7:0] ADDR_TILES_FALLBACK   = 8'h12;
    localparam [7:0] ADDR_TILES_DEFERRED   = 8'h13;
    localparam [7:0] ADDR_OVERRUNS         = 8'h14;
    localparam [7:0] ADDR_VIDEO_ERRORS     = 8'h15;
    localparam [7:0] ADDR_RX_ERRORS        = 8'h16;
    localparam [7:0] ADDR_AUX_DROPS        = 8'h17;
    localparam [7:0] ADDR_NACKS            = 8'h18;
    localparam [7:0] ADDR_NACKS_DROPPED    = 8'h19;
    localparam [7:0] ADDR_LOST             = 8'h1A;
    localparam [7:0] ADDR_BUCKET_LEVEL     = 8'h1B;
    localparam [7:0] ADDR_STRIP_CYCLES     = 8'h1C;
    localparam [7:0] ADDR_STRIP_CYCLES_MAX = 8'h1D;
    localparam [7:0] ADDR_STRIP_DROPS      = 8'h1E;
    localparam [7:0] ADDR_SESSION          = 8'h1F;

    localparam [31:0] CHIP_ID          = 32'h5A4B0001;
    localparam [13:0] DEPTH_LIMIT      = 14'd12288;
    localparam [7:0]  OVERHEAD_LIMIT   = 8'd255;
    localparam [12:0] SLICE_LIMIT      = 13'd6144;
    localparam [4:0]  RESET_CYCLES     = 5'd16;

    // REQUEST IN PROGRESS: written in the access cycle, read back the next
    reg         accessing;
    reg         reading_back;
    reg         current_write;
    reg  [15:0] current_tag;
    reg  [7:0]  current_address;
    reg  [31:0] current_data;
    wire        request_taken;
    wire        write_now;
    wire        known_address;
    wire        writable_address;
    reg  [31:0] read_value;

    // ACKNOWLEDGEMENT QUEUE
    reg  [57:0] ack_entry_0;
    reg  [57:0] ack_entry_1;
    reg         ack_write_pointer;
    reg         ack_read_pointer;
    reg  [1:0]  ack_count;
    wire        ack_push;
    wire        ack_pop;
    wire [57:0] ack_head;

    // REGISTERS
    reg         video_enable_bit;
    reg  [31:0] link_rate_value;
    reg  [13:0] bucket_depth_value;
    reg  [7:0]  frame_overhead_value;
    reg  [12:0] refresh_slice_value;
    reg  [15:0] dst_mac_hi;
    reg  [31:0] dst_mac_lo;
    reg  [15:0] src_mac_hi;
    reg  [31:0] src_mac_lo;
    reg  [31:0] src_ip_value;
    reg  [31:0] dst_ip_value;
    reg  [31:0] udp_ports;
    reg  [15:0] config_port_value;
    reg  [15:0] session_value;

    // SOFT RESETS AND REFRESH
    reg  [4:0]  video_reset_left;
    reg  [4:0]  link_reset_left;
    reg         video_reset_pulse;
    reg         link_reset_pulse;
    reg         refresh_pulse;
    wire        control_write;
    wire        session_written;
    wire        control_readback;

    // COUNTERS
    reg  [31:0] frame_count;
    reg  [31:0] tiles_exact;
    reg  [31:0] tiles_fallback;
    reg  [31:0] tiles_deferred;
    reg  [31:0] overruns;
    reg  [31:0] video_errors;
    reg  [31:0] rx_errors;
    reg  [31:0] aux_drops;
    reg  [31:0] nacks;
    reg  [31:0] nacks_dropped;
    reg  [31:0] lost;
    reg  [15:0] strip_cycles_last;
    reg  [15:0] strip_cycles_max;
    reg  [31:0] strip_drops;

    // REQUESTS
    assign request_ready = ~accessing & ~reading_back & (ack_count != 2'd2);
    assign request_taken = request_valid & request_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accessing    <= 1'b0;
            reading_back <= 1'b0;
        end else begin
            accessing    <= request_taken;
            reading_back <= accessing;
        end
    end

    always @(posedge clk) begin
        if (request_taken) begin
            current_write   <= request_write;
            current_tag     <= request_tag;
            current_address <= request_address;
            current_data    <= request_data;
        end
    end

    assign known_address    = (current_address <= ADDR_SESSION);
    assign writable_address = (current_address == ADDR_CONTROL)
                            | ((current_address >= ADDR_LINK_RATE) & (current_address <= ADDR_CONFIG_PORT))
                            | (current_address == ADDR_SESSION);
    assign write_now        = accessing & current_write;

    // WRITABLE REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            video_enable_bit     <= 1'b0;
            link_rate_value      <= 32'h00008000;
            bucket_depth_value   <= DEPTH_LIMIT;
            frame_overhead_value <= 8'd24;
            refresh_slice_value  <= 13'd64;
            dst_mac_hi           <= 16'hFFFF;
            dst_mac_lo           <= 32'hFFFFFFFF;
            src_mac_hi           <= 16'h0200;
            src_mac_lo           <= 32'h00000001;
            src_ip_value         <= 32'hC0A8010A;
            dst_ip_value         <= 32'hC0A80101;
            udp_ports            <= 32'h138C138C;
            config_port_value    <= 16'h138D;
            session_value        <= 16'd0;
        end else if (write_now) begin
            case (current_address)
                ADDR_CONTROL:        video_enable_bit     <= current_data[0];
                ADDR_LINK_RATE:      link_rate_value      <= current_data;
                ADDR_BUCKET_DEPTH:   bucket_depth_value   <= (current_data > DEPTH_LIMIT) ? DEPTH_LIMIT : current_data[13:0];
                ADDR_FRAME_OVERHEAD: frame_overhead_value <= (current_data > OVERHEAD_LIMIT) ? OVERHEAD_LIMIT : current_data[7:0];
                ADDR_REFRESH_SLICE:  refresh_slice_value  <= (current_data > SLICE_LIMIT) ? SLICE_LIMIT : current_data[12:0];
                ADDR_DST_MAC_HI:     dst_mac_hi           <= current_data[15:0];
                ADDR_DST_MAC_LO:     dst_mac_lo           <= current_data;
                ADDR_SRC_MAC_HI:     src_mac_hi           <= current_data[15:0];
                ADDR_SRC_MAC_LO:     src_mac_lo           <= current_data;
                ADDR_SRC_IP:         src_ip_value         <= current_data;
                ADDR_DST_IP:         dst_ip_value         <= current_data;
                ADDR_UDP_PORTS:      udp_ports            <= current_data;
                ADDR_CONFIG_PORT:    config_port_value    <= current_data[15:0];
                ADDR_SESSION:        session_value        <= current_data[15:0];
                default:             ;
            endcase
        end
    end

    // SOFT RESETS AND REFRESH
    // The pulses drive asynchronous reset assertion, so each comes straight
    // from a flip-flop. A soft reset starts the cycle after its write's
    // acknowledgement enters the queue. A SESSION write starts the same
    // sweep as full_refresh, so every tile goes out again under the new value.
    assign control_write    = write_now & (current_address == ADDR_CONTROL);
    assign session_written  = write_now & (current_address == ADDR_SESSION);
    assign control_readback = reading_back & current_write & (current_address == ADDR_CONTROL);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            video_reset_left  <= 5'd0;
            link_reset_left   <= 5'd0;
            video_reset_pulse <= 1'b0;
            link_reset_pulse  <= 1'b0;
            refresh_pulse     <= 1'b0;
        end else begin
            if (control_readback & current_data[1]) begin
                video_reset_left <= RESET_CYCLES;
            end else if (video_reset_left != 5'd0) begin
                video_reset_left <= video_reset_left - 5'd1;
            end

            if (control_readback & current_data[2]) begin
                link_reset_left <= RESET_CYCLES;
            end else if (link_reset_left != 5'd0) begin
                link_reset_left <= link_reset_left - 5'd1;
            end

            video_reset_pulse <= (video_reset_left != 5'd0);
            link_reset_pulse  <= (link_reset_left != 5'd0);
            refresh_pulse     <= (control_write & current_data[3]) | session_written;
        end
    end

    // COUNTERS: an event in the cycle of a read counts after it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count       <= 32'd0;
            tiles_exact       <= 32'd0;
            tiles_fallback    <= 32'd0;
            tiles_deferred    <= 32'd0;
            overruns          <= 32'd0;
            video_errors      <= 32'd0;
            rx_errors         <= 32'd0;
            aux_drops         <= 32'd0;
            nacks             <= 32'd0;
            nacks_dropped     <= 32'd0;
            lost              <= 32'd0;
            strip_cycles_last <= 16'd0;
            strip_cycles_max  <= 16'd0;
            strip_drops       <= 32'd0;
        end else begin
            frame_count    <= frame_count    + {31'd0, event_frame};
            tiles_exact    <= tiles_exact    + {31'd0, event_exact};
            tiles_fallback <= tiles_fallback + {31'd0, event_fallback};
            tiles_deferred <= tiles_deferred + {31'd0, event_deferred};
            overruns       <= overruns       + {31'd0, event_overrun};
            video_errors   <= video_errors   + {31'd0, event_video_error};
            rx_errors      <= rx_errors      + {31'd0, event_rx_error};
            aux_drops      <= aux_drops      + {31'd0, event_aux_drop};
            nacks          <= nacks          + {31'd0, event_nack};
            nacks_dropped  <= nacks_dropped  + {31'd0, event_nack_dropped};
            lost           <= lost           + {31'd0, event_lost};
            strip_drops    <= strip_drops    + {31'd0, event_strip_drop};

            if (event_strip_done) begin
                strip_cycles_last <= strip_cycles;
                if (strip_cycles > strip_cycles_max) begin
                    strip_cycles_max <= strip_cycles;
                end
            end
        end
    end

    // READ BACK
    always @(*) begin
        case (current_address)
            ADDR_ID:               read_value = CHIP_ID;
            ADDR_CONTROL:          read_value = {31'd0, video_enable_bit};
            ADDR_STATUS:           read_value = {28'd0, bist_fail, bist_done, table_ready, video_locked};
            ADDR_BIST_FAIL:        read_value = {20'd0, bist_fail_flags};
            ADDR_LINK_RATE:        read_value = link_rate_value;
            ADDR_BUCKET_DEPTH:     read_value = {18'd0, bucket_depth_value};
            ADDR_FRAME_OVERHEAD:   read_value = {24'd0, frame_overhead_value};
            ADDR_REFRESH_SLICE:    read_value = {19'd0, refresh_slice_value};
            ADDR_DST_MAC_HI:       read_value = {16'd0, dst_mac_hi};
            ADDR_DST_MAC_LO:       read_value = dst_mac_lo;
            ADDR_SRC_MAC_HI:       read_value = {16'd0, src_mac_hi};
            ADDR_SRC_MAC_LO:       read_value = src_mac_lo;
            ADDR_SRC_IP:           read_value = src_ip_value;
            ADDR_DST_IP:           read_value = dst_ip_value;
            ADDR_UDP_PORTS:        read_value = udp_ports;
            ADDR_CONFIG_PORT:      read_value = {16'd0, config_port_value};
            ADDR_FRAME_COUNT:      read_value = frame_count;
            ADDR_TILES_EXACT:      read_value = tiles_exact;
            ADDR_TILES_FALLBACK:   read_value = tiles_fallback;
            ADDR_TILES_DEFERRED:   read_value = tiles_deferred;
            ADDR_OVERRUNS:         read_value = overruns;
            ADDR_VIDEO_ERRORS:     read_value = video_errors;
            ADDR_RX_ERRORS:        read_value = rx_errors;
            ADDR_AUX_DROPS:        read_value = aux_drops;
            ADDR_NACKS:            read_value = nacks;
            ADDR_NACKS_DROPPED:    read_value = nacks_dropped;
            ADDR_LOST:             read_value = lost;
            ADDR_BUCKET_LEVEL:     read_value = bucket_level;
            ADDR_STRIP_CYCLES:     read_value = {16'd0, strip_cycles_last};
            ADDR_STRIP_CYCLES_MAX: read_value = {16'd0, strip_cycles_max};
            ADDR_STRIP_DROPS:      read_value = strip_drops;
            ADDR_SESSION:          read_value = {16'd0, session_value};
            default:               read_value = 32'd0;
        endcase
    end

    // ACKNOWLEDGEMENT QUEUE
    assign ack_push = reading_back;
    assign ack_pop  = ack_valid & ack_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_write_pointer <= 1'b0;
            ack_read_pointer  <= 1'b0;
            ack_count         <= 2'd0;
        end else begin
            if (ack_push) begin
                ack_write_pointer <= ~ack_write_pointer;
            end
            if (ack_pop) begin
                ack_read_pointer <= ~ack_read_pointer;
            end
            ack_count <= ack_count + {1'b0, ack_push} - {1'b0, ack_pop};
        end
    end

    // entry: tag, address, write, status, data
    always @(posedge clk) begin
        if (ack_push & ~ack_write_pointer) begin
            ack_entry_0 <= {current_tag, current_address, current_write,
                            ~known_address | (current_write & ~writable_address), read_value};
        end
        if (ack_push & ack_write_pointer) begin
            ack_entry_1 <= {current_tag, current_address, current_write,
                            ~known_address | (current_write & ~writable_address), read_value};
        end
    end

    assign ack_head    = ack_read_pointer ? ack_entry_1 : ack_entry_0;
    assign ack_valid   = (ack_count != 2'd0);
    assign ack_tag     = ack_head[57:42];
    assign ack_address = ack_head[41:34];
    assign ack_write   = ack_head[33];
    assign ack_status  = ack_head[32];
    assign ack_data    = ack_head[31:0];

    // OUTPUTS
    assign video_enable     = video_enable_bit;
    assign soft_reset_video = video_reset_pulse;
    assign soft_reset_link  = link_reset_pulse;
    assign full_refresh     = refresh_pulse;
    assign link_rate        = link_rate_value;
    assign bucket_depth     = {2'd0, bucket_depth_value};
    assign frame_overhead   = frame_overhead_value;
    assign refresh_slice    = refresh_slice_value;
    assign dst_mac          = {dst_mac_hi, dst_mac_lo};
    assign src_mac          = {src_mac_hi, src_mac_lo};
    assign src_ip           = src_ip_value;
    assign dst_ip           = dst_ip_value;
    assign src_port         = udp_ports[31:16];
    assign dst_port         = udp_ports[15:0];
    assign config_port      = config_port_value;
    assign session          = session_value;
    assign session_write    = session_written;

endmodule
