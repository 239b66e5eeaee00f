// Four-state reset check of the chip top: no control output unknown once reset has taken hold.
`timescale 1ns/1ps

module reset_x_tb;

    // MODE
    // +mode=func, shift, capture or bist sets the static pins as in the mode
    // table.
    reg [8*8-1:0] mode_name;
    reg test_mode;
    reg scan_en;
    reg bist_en;
    integer flush_cycles;

    // CLOCKS AND RESET
    // In shift and capture clk_core runs at the scan clock's 40 ns.
    reg  clk_core;
    reg  vid_clk;
    reg  rst_n;
    reg  clocks_on;
    real core_half;
    initial clk_core = 1'b0;
    initial vid_clk = 1'b0;
    initial clocks_on = 1'b0;
    always begin
        wait (clocks_on);
        #(core_half) clk_core = ~clk_core;
    end
    always #7.692 vid_clk = ~vid_clk;

    // SCAN INPUTS
    // Known bits change on every falling edge while the chains shift.
    reg [7:0] scan_in;
    reg       shifting;
    initial scan_in = 8'd0;
    initial shifting = 1'b0;
    always @(negedge clk_core) if (shifting) scan_in <= scan_in + 8'd37;

    wire       tx_clk;
    wire       tx_en;
    wire [7:0] tx_d;
    wire       link_clk;
    wire       bist_done;
    wire       bist_fail;
    wire       stat_video;

    zionsville dut (
        .vid_r      (8'd0),
        .vid_g      (scan_in),
        .vid_b      (8'd0),
        .vid_clk    (vid_clk),
        .vid_hsync  (1'b0),
        .vid_vsync  (1'b0),
        .vid_de     (1'b0),
        .tx_clk     (tx_clk),
        .tx_en      (tx_en),
        .tx_d       (tx_d),
        .link_clk   (link_clk),
        .rx_dv      (1'b0),
        .rx_er      (1'b0),
        .rx_d       (8'd0),
        .aux_valid  (1'b0),
        .aux_d      (4'd0),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .bist_en    (bist_en),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail),
        .stat_video (stat_video),
        .clk_core   (clk_core)
    );

    // CHECKS
    // Outputs are sampled on both clock phases, so a forwarded clock that is
    // unknown in either half counts. In shift mode tx_d carries chain data,
    // which is judged only once every chain has been flushed with known bits.
    // In test mode the gates after the registers of tx_en, bist_done,
    // bist_fail and stat_video must hold them at 0, in shift and capture
    // alike. Capture runs the logic as func does, on the scan clock, and with
    // every port idle from reset no frame starts, so tx_d must read 0 there
    // even though tx_en is held low and cannot mark the idle cycles.
    localparam RESET_CYCLES = 16;
    localparam HELD_CYCLES  = 8;
    localparam RUN_CYCLES   = 400;
    localparam AFTER_FLUSH  = 64;

    integer checking;
    integer judge_data;
    integer samples;
    integer unknown;
    integer enabled;
    integer busy;
    integer data_unknown;
    integer flush_unknown;
    time    flush_last_unknown;
    reg [5:0] unknown_outputs;    // tx_en, tx_clk, link_clk, bist_done, bist_fail, stat_video
    reg [8*64-1:0] unknown_names;

    task sample;
        begin
            samples = samples + 1;
            if (^{tx_en, tx_clk, link_clk, bist_done, bist_fail, stat_video} === 1'bx) begin
                unknown = unknown + 1;
                unknown_outputs = unknown_outputs | {^tx_en === 1'bx, ^tx_clk === 1'bx, ^link_clk === 1'bx,
                                                     ^bist_done === 1'bx, ^bist_fail === 1'bx, ^stat_video === 1'bx};
                if (unknown <= 5)
                    $display("reset_x %0s: unknown at %0t: tx_en=%b tx_clk=%b link_clk=%b bist_done=%b bist_fail=%b stat_video=%b",
                             mode_name, $time, tx_en, tx_clk, link_clk, bist_done, bist_fail, stat_video);
            end else if (test_mode && {tx_en, bist_done, bist_fail, stat_video} !== 4'd0) begin
                enabled = enabled + 1;
                if (enabled <= 5)
                    $display("reset_x %0s: tx_en=%b bist_done=%b bist_fail=%b stat_video=%b in test mode at %0t",
                             mode_name, tx_en, bist_done, bist_fail, stat_video, $time);
            end
            if (^tx_d === 1'bx) begin
                if (judge_data) begin
                    data_unknown = data_unknown + 1;
                    if (data_unknown <= 5)
                        $display("reset_x %0s: tx_d=%b unknown at %0t", mode_name, tx_d, $time);
                end else begin
                    flush_unknown = flush_unknown + 1;
                    flush_last_unknown = $time;
                end
            end else if (!scan_en && (test_mode || tx_en === 1'b0) && tx_d !== 8'd0) begin
                busy = busy + 1;
                if (busy <= 5)
                    $display("reset_x %0s: tx_d=%b while idle at %0t", mode_name, tx_d, $time);
            end
        end
    endtask

    always @(posedge clk_core) if (checking) #(core_half / 2.0) sample;
    always @(negedge clk_core) if (checking) #(core_half / 2.0) sample;

    initial begin
        $timeformat(-9, 1, " ns", 10);
        if (!$value$plusargs("mode=%s", mode_name))
            mode_name = "func";
        core_half = 5.0;
        flush_cycles = 0;
        case (mode_name)
            "func":  {test_mode, scan_en, bist_en} = 3'b000;
            "shift": begin
                {test_mode, scan_en, bist_en} = 3'b110;
                core_half = 20.0;
                if (!$value$plusargs("flush_cycles=%d", flush_cycles) || flush_cycles < 1) begin
                    $display("reset_x FAIL shift: give +flush_cycles=<longest chain>");
                    $fatal(1);
                end
            end
            "capture": begin
                {test_mode, scan_en, bist_en} = 3'b100;
                core_half = 20.0;
            end
            "bist":  {test_mode, scan_en, bist_en} = 3'b001;
            default: begin
                $display("reset_x FAIL: unknown mode %0s", mode_name);
                $fatal(1);
            end
        endcase
        checking = 0;
        judge_data = mode_name != "shift";
        samples = 0;
        unknown = 0;
        enabled = 0;
        busy = 0;
        data_unknown = 0;
        flush_unknown = 0;
        flush_last_unknown = 0;
        unknown_outputs = 6'd0;

        rst_n = 1'b0;
        clocks_on = 1'b1;
        repeat (RESET_CYCLES - HELD_CYCLES) @(posedge clk_core);
        checking = 1;
        repeat (HELD_CYCLES) @(posedge clk_core);
        #2.0 rst_n = 1'b1;
        if (mode_name == "shift") begin
            shifting = 1'b1;
            repeat (flush_cycles) @(posedge clk_core);
            judge_data = 1;
            repeat (AFTER_FLUSH) @(posedge clk_core);
        end else
            repeat (RUN_CYCLES) @(posedge clk_core);
        checking = 0;
        #1.0;

        if (mode_name == "shift") begin
            if (flush_unknown != 0)
                $display("reset_x shift: tx_d unknown in %0d samples during the flush, last at %0t", flush_unknown, flush_last_unknown);
            else
                $display("reset_x shift: tx_d known throughout the flush");
        end
        unknown_names = "";
        if (unknown_outputs[5]) unknown_names = {unknown_names, " tx_en"};
        if (unknown_outputs[4]) unknown_names = {unknown_names, " tx_clk"};
        if (unknown_outputs[3]) unknown_names = {unknown_names, " link_clk"};
        if (unknown_outputs[2]) unknown_names = {unknown_names, " bist_done"};
        if (unknown_outputs[1]) unknown_names = {unknown_names, " bist_fail"};
        if (unknown_outputs[0]) unknown_names = {unknown_names, " stat_video"};
        if (unknown != 0)
            $display("reset_x %0s: outputs unknown at some sample:%0s", mode_name, unknown_names);

        if (samples == 0 || unknown != 0 || enabled != 0 || busy != 0 || data_unknown != 0) begin
            $display("reset_x FAIL %0s: %0d of %0d samples with a control output unknown, %0d with a gated output high in test mode, %0d with tx_d unknown when judged, %0d with tx_d set while idle",
                     mode_name, unknown, samples, enabled, data_unknown, busy);
            $fatal(1);
        end else if (mode_name == "shift") begin
            $display("reset_x PASS shift: %0d samples over %0d cycles from reset, control outputs never unknown, gated outputs low, tx_d known for %0d cycles after a flush of %0d",
                     samples, HELD_CYCLES + flush_cycles + AFTER_FLUSH, AFTER_FLUSH, flush_cycles);
        end else if (mode_name == "capture") begin
            $display("reset_x PASS capture: %0d samples over %0d cycles from reset, none unknown, gated outputs low, tx_d 0",
                     samples, HELD_CYCLES + RUN_CYCLES);
        end else
            $display("reset_x PASS %0s: %0d samples over %0d cycles from reset, none unknown, tx_d 0 while idle",
                     mode_name, samples, HELD_CYCLES + RUN_CYCLES);
        $finish;
    end

endmodule
