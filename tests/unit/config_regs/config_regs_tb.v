// Unit bench for config_regs: register map, acknowledgements, soft resets and counters.
`timescale 1ns/1ps

module config_regs_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         request_valid = 1'b0;
    wire        request_ready;
    reg         request_write = 1'b0;
    reg  [15:0] request_tag = 16'd0;
    reg  [7:0]  request_address = 8'd0;
    reg  [31:0] request_data = 32'd0;
    wire        ack_valid;
    reg         ack_ready = 1'b1;
    wire [15:0] ack_tag;
    wire [7:0]  ack_address;
    wire        ack_write;
    wire        ack_status;
    wire [31:0] ack_data;
    wire        video_enable;
    wire        soft_reset_video;
    wire        soft_reset_link;
    wire        full_refresh;
    wire [31:0] link_rate;
    wire [15:0] bucket_depth;
    wire [7:0]  frame_overhead;
    wire [12:0] refresh_slice;
    wire [47:0] dst_mac;
    wire [47:0] src_mac;
    wire [31:0] src_ip;
    wire [31:0] dst_ip;
    wire [15:0] src_port;
    wire [15:0] dst_port;
    wire [15:0] config_port;
    reg         video_locked = 1'b1;
    reg         table_ready = 1'b0;
    reg         bist_done = 1'b1;
    reg         bist_fail = 1'b0;
    reg  [11:0] bist_fail_flags = 12'h0a5;
    reg  [31:0] bucket_level = 32'hfffffc18;
    reg  [12:0] events = 13'd0;          // frame .. strip_done, in register order, then strip_drop
    reg  [15:0] strip_cycles = 16'd0;

    config_regs dut (
        .clk                (clk),
        .rst_n              (rst_n),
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
        .video_locked       (video_locked),
        .table_ready        (table_ready),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .bist_fail_flags    (bist_fail_flags),
        .bucket_level       (bucket_level),
        .event_frame        (events[0]),
        .event_exact        (events[1]),
        .event_fallback     (events[2]),
        .event_deferred     (events[3]),
        .event_overrun      (events[4]),
        .event_video_error  (events[5]),
        .event_rx_error     (events[6]),
        .event_aux_drop     (events[7]),
        .event_nack         (events[8]),
        .event_nack_dropped (events[9]),
        .event_lost         (events[10]),
        .event_strip_done   (events[11]),
        .strip_cycles       (strip_cycles),
        .event_strip_drop   (events[12])
    );

    always #5 clk = ~clk;

    initial begin
        #2000000;
        $display("TIMEOUT config_regs");
        $fatal(1);
    end

    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk) cycle = cycle + 1;

    task fail(input [511:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20) $display("cycle %0d: %0s", cycle, message);
        end
    endtask

    // MIRROR of the register map
    reg  [31:0] mirror [0:255];
    reg         mirror_writable [0:255];
    integer     a;

    task mirror_reset;
        begin
            for (a = 0; a < 256; a = a + 1) begin
                mirror[a] = 32'd0;
                mirror_writable[a] = 1'b0;
            end
            mirror[8'h00] = 32'h5A4B0001;
            mirror[8'h04] = 32'h00008000;
            mirror[8'h05] = 32'd12288;
            mirror[8'h06] = 32'd24;
            mirror[8'h07] = 32'd64;
            mirror[8'h08] = 32'h0000FFFF;
            mirror[8'h09] = 32'hFFFFFFFF;
            mirror[8'h0A] = 32'h00000200;
            mirror[8'h0B] = 32'h00000001;
            mirror[8'h0C] = 32'hC0A8010A;
            mirror[8'h0D] = 32'hC0A80101;
            mirror[8'h0E] = 32'h138C138C;
            mirror[8'h0F] = 32'h0000138D;
            mirror_writable[8'h01] = 1'b1;
            for (a = 8'h04; a <= 8'h0F; a = a + 1) mirror_writable[a] = 1'b1;
        end
    endtask

    function [31:0] mirror_read(input [7:0] address);
        case (address)
            8'h02:   mirror_read = {28'd0, bist_fail, bist_done, table_ready, video_locked};
            8'h03:   mirror_read = {20'd0, bist_fail_flags};
            8'h1B:   mirror_read = bucket_level;
            default: mirror_read = mirror[address];
        endcase
    endfunction

    function [31:0] stored(input [7:0] address, input [31:0] data);
        case (address)
            8'h01:   stored = {31'd0, data[0]};
            8'h05:   stored = (data > 32'd12288) ? 32'd12288 : data;
            8'h06:   stored = (data > 32'd255) ? 32'd255 : data;
            8'h07:   stored = (data > 32'd6144) ? 32'd6144 : data;
            8'h08:   stored = {16'd0, data[15:0]};
            8'h0A:   stored = {16'd0, data[15:0]};
            8'h0F:   stored = {16'd0, data[15:0]};
            default: stored = data;
        endcase
    endfunction

    task check_outputs;
        begin
            if (video_enable !== mirror[8'h01][0]) fail("video_enable");
            if (link_rate !== mirror[8'h04]) fail("link_rate");
            if ({16'd0, bucket_depth} !== mirror[8'h05]) fail("bucket_depth");
            if ({24'd0, frame_overhead} !== mirror[8'h06]) fail("frame_overhead");
            if ({19'd0, refresh_slice} !== mirror[8'h07]) fail("refresh_slice");
            if (dst_mac !== {mirror[8'h08][15:0], mirror[8'h09]}) fail("dst_mac");
            if (src_mac !== {mirror[8'h0A][15:0], mirror[8'h0B]}) fail("src_mac");
            if (src_ip !== mirror[8'h0C]) fail("src_ip");
            if (dst_ip !== mirror[8'h0D]) fail("dst_ip");
            if ({src_port, dst_port} !== mirror[8'h0E]) fail("udp ports");
            if ({16'd0, config_port} !== mirror[8'h0F]) fail("config_port");
        end
    endtask

    // EXPECTED ACKNOWLEDGEMENTS, in order
    reg  [15:0] expect_tag [0:1023];
    reg  [7:0]  expect_address [0:1023];
    reg         expect_write [0:1023];
    reg         expect_status [0:1023];
    reg  [31:0] expect_data [0:1023];
    reg         expect_data_known [0:1023];
    integer     expect_head = 0;
    integer     expect_tail = 0;
    integer     acks = 0;
    integer     ack_cycle = 0;

    always @(posedge clk) begin
        if (rst_n && ack_valid && ack_ready) begin
            acks = acks + 1;
            ack_cycle = cycle;
            if (expect_head == expect_tail) begin
                fail("acknowledgement with none expected");
            end else begin
                if (ack_tag !== expect_tag[expect_head % 1024] ||
                    ack_address !== expect_address[expect_head % 1024] ||
                    ack_write !== expect_write[expect_head % 1024] ||
                    ack_status !== expect_status[expect_head % 1024] ||
                    (expect_data_known[expect_head % 1024] && ack_data !== expect_data[expect_head % 1024])) begin
                    fail("acknowledgement differs");
                    $display("  got tag %h address %h write %b status %b data %h",
                             ack_tag, ack_address, ack_write, ack_status, ack_data);
                    $display("  expected tag %h address %h write %b status %b data %h",
                             expect_tag[expect_head % 1024], expect_address[expect_head % 1024],
                             expect_write[expect_head % 1024], expect_status[expect_head % 1024],
                             expect_data[expect_head % 1024]);
                end
                expect_head = expect_head + 1;
            end
        end
    end

    task step;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    // one request: handshake, then the mirror and the expected acknowledgement
    task access(input write, input [7:0] address, input [31:0] data, input data_known);
        reg [15:0] tag;
        begin
            tag = $urandom;
            request_valid   = 1'b1;
            request_write   = write;
            request_tag     = tag;
            request_address = address;
            request_data    = data;
            #3;
            while (!request_ready) begin
                step;
                #3;
            end
            step;
            request_valid = 1'b0;

            expect_tag[expect_tail % 1024]     = tag;
            expect_address[expect_tail % 1024] = address;
            expect_write[expect_tail % 1024]   = write;
            expect_status[expect_tail % 1024]  = (address > 8'h1E) || (write && !mirror_writable[address]);
            if (write && mirror_writable[address]) begin
                mirror[address] = stored(address, data);
            end
            expect_data[expect_tail % 1024]       = mirror_read(address);
            expect_data_known[expect_tail % 1024] = data_known;
            expect_tail = expect_tail + 1;
        end
    endtask

    task drain;
        begin
            ack_ready = 1'b1;
            while (expect_head != expect_tail) step;
            step;
        end
    endtask

    // SOFT RESET AND REFRESH PULSES
    integer video_high = 0;
    integer link_high = 0;
    integer refresh_high = 0;

    always @(posedge clk) begin
        if (soft_reset_video) video_high = video_high + 1;
        if (soft_reset_link) link_high = link_high + 1;
        if (full_refresh) refresh_high = refresh_high + 1;
    end

    integer n;
    integer r;
    integer count;
    integer previous;
    reg [7:0] address;
    reg       random_done;

    initial begin
        mirror_reset;
        #12 rst_n = 1'b1;
        step;
        check_outputs;

        // RESET VALUES, every address, and unused ones
        for (n = 0; n < 8'h20; n = n + 1) access(1'b0, n, 32'd0, 1'b1);
        access(1'b0, 8'h7F, 32'd0, 1'b1);
        access(1'b0, 8'hFF, 32'd0, 1'b1);
        drain;

        // WRITES to every address, read-only and unused ones with status 1
        for (n = 0; n < 8'h20; n = n + 1) begin
            if (n != 1) begin
                access(1'b1, n, $urandom, 1'b1);
                access(1'b0, n, 32'd0, 1'b1);
            end
        end
        access(1'b1, 8'hC3, 32'hdeadbeef, 1'b1);
        drain;
        check_outputs;

        // CLAMPS
        access(1'b1, 8'h05, 32'd12289, 1'b1);
        access(1'b1, 8'h05, 32'hFFFFFFFF, 1'b1);
        access(1'b1, 8'h05, 32'd12288, 1'b1);
        access(1'b1, 8'h05, 32'd8666, 1'b1);
        access(1'b1, 8'h06, 32'd256, 1'b1);
        access(1'b1, 8'h06, 32'd255, 1'b1);
        access(1'b1, 8'h07, 32'd6145, 1'b1);
        access(1'b1, 8'h07, 32'd6144, 1'b1);
        access(1'b1, 8'h07, 32'd0, 1'b1);
        drain;
        check_outputs;

        // QUEUE: two acknowledgements wait, the third request is held
        ack_ready = 1'b0;
        access(1'b0, 8'h00, 32'd0, 1'b1);
        access(1'b0, 8'h04, 32'd0, 1'b1);
        request_valid   = 1'b1;
        request_write   = 1'b0;
        request_address = 8'h0C;
        repeat (20) begin
            step;
            if (request_ready) fail("request taken while the queue is full");
        end
        request_valid = 1'b0;
        if (!ack_valid) fail("no acknowledgement waiting");
        drain;

        // SOFT RESETS: acknowledgement queued first, then 16 cycles
        ack_ready = 1'b0;
        video_high = 0;
        link_high = 0;
        access(1'b1, 8'h01, 32'h00000003, 1'b1);
        while (!ack_valid) begin
            if (soft_reset_video) fail("video reset before its acknowledgement");
            step;
        end
        if (soft_reset_video) fail("video reset in the cycle its acknowledgement appears");
        step;
        if (!soft_reset_video) fail("video reset not started the cycle after its acknowledgement");
        repeat (15) begin
            step;
            if (!soft_reset_video) fail("video reset pulse shorter than 16 cycles");
        end
        step;
        if (soft_reset_video) fail("video reset pulse longer than 16 cycles");
        if (video_high != 16) fail("video reset pulse is not 16 cycles");
        if (link_high != 0) fail("link reset started by a video reset write");
        if (!video_enable) fail("video_enable not set by the same write");
        drain;

        access(1'b1, 8'h01, 32'h00000005, 1'b1);
        access(1'b0, 8'h01, 32'd0, 1'b1);
        drain;
        repeat (20) step;
        if (link_high != 16) fail("link reset pulse is not 16 cycles");

        // a second write while the pulse runs starts it again
        video_high = 0;
        access(1'b1, 8'h01, 32'h00000003, 1'b1);
        repeat (8) step;
        access(1'b1, 8'h01, 32'h00000003, 1'b1);
        drain;
        repeat (30) step;
        if (video_high < 20 || video_high > 32) fail("restarted video reset has the wrong length");

        refresh_high = 0;
        access(1'b1, 8'h01, 32'h00000009, 1'b1);
        drain;
        repeat (5) step;
        if (refresh_high != 1) fail("full_refresh is not a one-cycle pulse");
        check_outputs;

        // COUNTERS
        for (n = 0; n < 13; n = n + 1) begin
            count = 1 + $urandom % 40;
            for (r = 0; r < count; r = r + 1) begin
                strip_cycles = $urandom % 3000 + ((n == 11 && r == 5) ? 16'd60000 : 16'd0);
                events[n] = 1'b1;
                step;
                events[n] = 1'b0;
                if ($urandom % 2) step;
                if (n == 11) begin
                    mirror[8'h1C] = strip_cycles;
                    if (strip_cycles > mirror[8'h1D]) mirror[8'h1D] = strip_cycles;
                end
            end
            if (n < 11) mirror[8'h10 + n] = mirror[8'h10 + n] + count;
            if (n == 12) mirror[8'h1E] = mirror[8'h1E] + count;
            access(1'b0, (n < 11) ? 8'h10 + n : (n == 11) ? 8'h1C : 8'h1E, 32'd0, 1'b1);
            access(1'b0, 8'h1D, 32'd0, 1'b1);
            access(1'b1, (n < 11) ? 8'h10 + n : (n == 11) ? 8'h1D : 8'h1E, 32'd0, 1'b1);
        end
        drain;

        // an event in the cycle of the read counts after it
        ack_ready = 1'b0;
        previous = mirror[8'h11];
        expect_tag[expect_tail % 1024] = 16'h5151;
        expect_address[expect_tail % 1024] = 8'h11;
        expect_write[expect_tail % 1024] = 1'b0;
        expect_status[expect_tail % 1024] = 1'b0;
        expect_data[expect_tail % 1024] = previous;
        expect_data_known[expect_tail % 1024] = 1'b1;
        expect_tail = expect_tail + 1;
        request_valid   = 1'b1;
        request_write   = 1'b0;
        request_tag     = 16'h5151;
        request_address = 8'h11;
        step;
        request_valid = 1'b0;
        while (!dut.reading_back) step;
        events[1] = 1'b1;
        step;
        events[1] = 1'b0;
        mirror[8'h11] = previous + 1;
        drain;
        access(1'b0, 8'h11, 32'd0, 1'b1);
        drain;

        // counters wrap at 32 bits
        dut.lost = 32'hFFFFFFFE;
        mirror[8'h1A] = 32'd1;
        repeat (3) begin
            events[10] = 1'b1;
            step;
        end
        events[10] = 1'b0;
        access(1'b0, 8'h1A, 32'd0, 1'b1);
        drain;

        // RANDOM requests with random acknowledgement back-pressure
        random_done = 1'b0;
        fork
            begin
                for (n = 0; n < 3000; n = n + 1) begin
                    address = ($urandom % 4 == 0) ? $urandom : $urandom % 8'h20;
                    if (address == 8'h01) address = 8'h02;
                    access($urandom % 2, address, ($urandom % 3 == 0) ? $urandom % 20000 : $urandom, 1'b1);
                    if ($urandom % 3 == 0) begin
                        step;
                        step;
                        check_outputs;
                    end
                end
                random_done = 1'b1;
            end
            begin
                while (!random_done) begin
                    ack_ready = ($urandom % 4 != 0);
                    step;
                end
            end
        join
        drain;
        check_outputs;

        $display("acknowledgements %0d of %0d expected", acks, expect_tail);
        if (acks != expect_tail) fail("acknowledgements missing");
        if (errors != 0) begin
            $display("FAIL config_regs: %0d errors", errors);
            $fatal(1);
        end
        $display("PASS config_regs");
        $finish;
    end

endmodule
