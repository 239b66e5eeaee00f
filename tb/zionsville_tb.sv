`timescale 1ns/1ps

`include "bench_model.svh"

module zionsville_tb;

    import zionsville_bench_pkg::*;

    // CHIP PORTS
    logic [7:0] vid_r;
    logic [7:0] vid_g;
    logic [7:0] vid_b;
    logic       vid_clk;
    logic       vid_hsync;
    logic       vid_vsync;
    logic       vid_de;
    wire        tx_clk;
    wire        tx_en;
    wire  [7:0] tx_d;
    wire        link_clk;
    logic       rx_dv;
    logic       rx_er;
    logic [7:0] rx_d;
    logic       aux_valid;
    logic [3:0] aux_d;
    logic       rst_n;
    logic       test_mode;
    logic       scan_en;
    logic       bist_en;
    wire        bist_done;
    wire        bist_fail;
    wire        stat_video;
    logic       clk_core;

    zionsville dut (
        .vid_r      (vid_r),
        .vid_g      (vid_g),
        .vid_b      (vid_b),
        .vid_clk    (vid_clk),
        .vid_hsync  (vid_hsync),
        .vid_vsync  (vid_vsync),
        .vid_de     (vid_de),
        .tx_clk     (tx_clk),
        .tx_en      (tx_en),
        .tx_d       (tx_d),
        .link_clk   (link_clk),
        .rx_dv      (rx_dv),
        .rx_er      (rx_er),
        .rx_d       (rx_d),
        .aux_valid  (aux_valid),
        .aux_d      (aux_d),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .bist_en    (bist_en),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail),
        .stat_video (stat_video),
        .clk_core   (clk_core)
    );

    bench_model bench = new();
    real        core_half_ns;

    `include "bench_flows.svh"
    `include "bench_runs.svh"
`ifdef BIST_PROBE
    `include "bench_bist_probe.svh"
`endif

    // CLOCKS
    initial begin
        real period;
        period = 10.0;
        if ($value$plusargs("period_ns=%f", period)) begin
            if (period <= 0.0) period = 10.0;
        end
        core_half_ns = period / 2.0;
        clk_core = 1'b0;
        forever #(core_half_ns) clk_core = ~clk_core;
    end

    initial begin
        vid_clk = 1'b0;
        forever #7.692 vid_clk = ~vid_clk;
    end

    // WATCHDOG
    initial begin
        forever begin
            #100000;
            if (bench.cycle > watchdog_cycles) begin
                bench.fail($sformatf("watchdog: run %s still going after %0d cycles", bench.test_name, watchdog_cycles));
                bench.finish_run();
            end
        end
    end

    // RUN
    initial begin
        string test_name;
        watchdog_cycles = 200000;
        pins_init();
        bench.init();
        #1;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        bench.test_name = test_name;
        $display("run %s", test_name);
        case (test_name)
            "workload":    run_workload();
            "registers":   run_registers();
            "replay":      run_replay();
            "aux":         run_aux();
            "rate":        run_rate();
            "refresh":     run_refresh();
            "errors":      run_errors();
            "bist":        run_bist();
`ifdef BIST_PROBE
            "bist_fault":  run_bist_fault();
`endif
            "reset_core":  run_reset_core();
            "reset_video": run_reset_video();
            "reset_link":  run_reset_link();
            "stalls":      run_stalls();
            "early_frame": run_early_frame();
            "short_lines": run_short_lines();
            "reset_drop":  run_reset_drop();
            "link_queue":  run_link_queue();
            default:       bench.fail($sformatf("unknown run %s", test_name));
        endcase
        bench.finish_run();
    end

endmodule
