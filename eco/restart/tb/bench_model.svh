package zionsville_bench_pkg;

// REGISTER MAP
localparam int REG_ID               = 8'h00;
localparam int REG_CONTROL          = 8'h01;
localparam int REG_STATUS           = 8'h02;
localparam int REG_BIST_FAIL        = 8'h03;
localparam int REG_LINK_RATE        = 8'h04;
localparam int REG_BUCKET_DEPTH     = 8'h05;
localparam int REG_FRAME_OVERHEAD   = 8'h06;
localparam int REG_REFRESH_SLICE    = 8'h07;
localparam int REG_DST_MAC_HI       = 8'h08;
localparam int REG_DST_MAC_LO       = 8'h09;
localparam int REG_SRC_MAC_HI       = 8'h0A;
localparam int REG_SRC_MAC_LO       = 8'h0B;
localparam int REG_SRC_IP           = 8'h0C;
localparam int REG_DST_IP           = 8'h0D;
localparam int REG_UDP_PORTS        = 8'h0E;
localparam int REG_CONFIG_PORT      = 8'h0F;
localparam int REG_FRAME_COUNT      = 8'h10;
localparam int REG_TILES_EXACT      = 8'h11;
localparam int REG_TILES_FALLBACK   = 8'h12;
localparam int REG_TILES_DEFERRED   = 8'h13;
localparam int REG_OVERRUNS         = 8'h14;
localparam int REG_VIDEO_ERRORS     = 8'h15;
localparam int REG_RX_ERRORS        = 8'h16;
localparam int REG_AUX_DROPS        = 8'h17;
localparam int REG_NACKS            = 8'h18;
localparam int REG_NACKS_DROPPED    = 8'h19;
localparam int REG_LOST             = 8'h1A;
localparam int REG_BUCKET_LEVEL     = 8'h1B;
localparam int REG_STRIP_CYCLES     = 8'h1C;
localparam int REG_STRIP_CYCLES_MAX = 8'h1D;
localparam int REG_STRIP_DROPS      = 8'h1E;
localparam int REG_SESSION          = 8'h1F;

localparam longint CHIP_ID = 64'h5A4B0001;
localparam int ACK_TIMEOUT = 300000;

localparam int AUX_MUST = 0;
localparam int AUX_MAY  = 1;
localparam int AUX_DROP = 2;

localparam int RECORDS = 24;
localparam int STATE_UNSENT = 0;
localparam int STATE_EXACT = 1;
localparam int STATE_FALLBACK = 2;
localparam int STATE_UNKNOWN = 3;

// RECEIVER RULES
localparam int RULE_SESSIONS = 0;   // release 1.1: sessions, then numbers within one
localparam int RULE_NUMBERS  = 1;   // release 1.0.3: numbers alone, kept across restarts

function automatic bit [31:0] hash3(int a, int b, int c);
    bit [31:0] x;
    x = a * 32'h9E3779B1;
    x = x ^ (b * 32'h85EBCA77);
    x = x ^ (c * 32'hC2B2AE3D);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
endfunction

`include "bench_codec.svh"

// Everything the bench knows and judges about the chip. Its methods hold all
// checks; the module drives the ports and waits.
class bench_model;
    longint cycle;
    int     errors;
    string  test_name;

    function new();
        cycle = 0;
        errors = 0;
        test_name = "";
    endfunction

    function void finish_run();
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
        $finish;
    endfunction

    function void fail(string message);
        errors++;
        if (errors <= 30) $display("[cycle %0d] ERROR: %s", cycle, message);
        if (errors == 30) $display("[cycle %0d] further errors are counted, not printed", cycle);
        if (errors >= 300) finish_run();
    endfunction

    `include "bench_link.svh"
    `include "bench_video.svh"
    `include "bench_monitor.svh"
    `include "bench_state.svh"
    `include "bench_bucket.svh"
endclass

endpackage
