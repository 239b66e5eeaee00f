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
    `include "bench_restart.svh"
    `include "bench_coding_reset.svh"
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
    // Every run starts from an initial block of its own, so that each is
    // compiled as a function of its own rather than one of 90,000 lines.
    string run_name;
    event  run_start;
    bit    run_taken;

    initial begin
        string rule_name;
        watchdog_cycles = 200000;
        run_taken = 0;
        pins_init();
        bench.init();
        #1;
        if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
        bench.test_name = run_name;

        // The host and receiver of release 1.0.3 write no SESSION and go by
        // numbers alone, to show each restart case failing on that release.
        bench.rule = RULE_SESSIONS;
        if ($value$plusargs("rule=%s", rule_name)) begin
            if (rule_name == "1.0.3") bench.rule = RULE_NUMBERS;
            else bench.fail($sformatf("unknown receiver rule %s", rule_name));
        end
        $display("run %s%s", run_name, bench.rule == RULE_NUMBERS ? " with the receiver rule of release 1.0.3" : "");
        -> run_start;
        #1;
        if (!run_taken) begin
            bench.fail($sformatf("unknown run %s", run_name));
            bench.finish_run();
        end
    end

`define BENCH_RUN(name, call) initial begin @(run_start); if (run_name == name) begin run_taken = 1; call; bench.finish_run(); end end
    `BENCH_RUN("workload", run_workload())
    `BENCH_RUN("registers", run_registers())
    `BENCH_RUN("replay", run_replay())
    `BENCH_RUN("aux", run_aux())
    `BENCH_RUN("rate", run_rate())
    `BENCH_RUN("refresh", run_refresh())
    `BENCH_RUN("errors", run_errors())
    `BENCH_RUN("bist", run_bist())
`ifdef BIST_PROBE
    `BENCH_RUN("bist_fault", run_bist_fault())
`endif
    `BENCH_RUN("reset_core", run_reset_core())
    `BENCH_RUN("reset_video", run_reset_video())
    `BENCH_RUN("reset_link", run_reset_link())
    `BENCH_RUN("stalls", run_stalls())
    `BENCH_RUN("early_frame", run_early_frame())
    `BENCH_RUN("short_lines", run_short_lines())
    `BENCH_RUN("reset_drop", run_reset_drop())
    `BENCH_RUN("link_queue", run_link_queue())
    `BENCH_RUN("restart_10000", case_restart_preset(10000))
    `BENCH_RUN("restart_40000", case_restart_preset(40000))
    `BENCH_RUN("bist_traffic", case_bist_traffic())
    `BENCH_RUN("restart_twice", case_restart_twice())
    `BENCH_RUN("nack_across", case_nack_across())
    `BENCH_RUN("lost_across", case_lost_across())
    `BENCH_RUN("first_cycle", run_first_cycle())
    `BENCH_RUN("session_write", case_session_write())
    `BENCH_RUN("reset_coding", case_coding_reset(0, 200))
    `BENCH_RUN("reset_mixed", case_coding_reset(1, 250))
`undef BENCH_RUN

endmodule
