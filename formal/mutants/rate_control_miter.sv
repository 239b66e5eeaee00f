// Two copies of rate_control, the second mutated, on the same inputs.
module rate_control_miter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [31:0]  link_rate,
    input  wire [15:0]  bucket_depth,
    input  wire [7:0]   frame_overhead,
    input  wire [5:0]   tiles_left,
    input  wire         choice_valid,
    input  wire [10:0]  exact_bytes,
    input  wire         admit_valid,
    input  wire [1:0]   admit_kind,
    input  wire [10:0]  admit_bytes
);

    localparam [10:0] MIN_PAYLOAD = 11'd4;

    wire         grant_exact [2];
    wire         grant_fallback [2];
    wire         admit_grant [2];
    wire [31:0]  bucket_level [2];

    rate_control original (
        .clk            (clk),
        .rst_n          (rst_n),
        .link_rate      (link_rate),
        .bucket_depth   (bucket_depth),
        .frame_overhead (frame_overhead),
        .tiles_left     (tiles_left),
        .choice_valid   (choice_valid),
        .exact_bytes    (exact_bytes),
        .admit_valid    (admit_valid),
        .admit_kind     (admit_kind),
        .admit_bytes    (admit_bytes),
        .grant_exact    (grant_exact[0]),
        .grant_fallback (grant_fallback[0]),
        .admit_grant    (admit_grant[0]),
        .bucket_level   (bucket_level[0])
    );

    rate_control_mutant mutant (
        .clk            (clk),
        .rst_n          (rst_n),
        .link_rate      (link_rate),
        .bucket_depth   (bucket_depth),
        .frame_overhead (frame_overhead),
        .tiles_left     (tiles_left),
        .choice_valid   (choice_valid),
        .exact_bytes    (exact_bytes),
        .admit_valid    (admit_valid),
        .admit_kind     (admit_kind),
        .admit_bytes    (admit_bytes),
        .grant_exact    (grant_exact[1]),
        .grant_fallback (grant_fallback[1]),
        .admit_grant    (admit_grant[1]),
        .bucket_level   (bucket_level[1])
    );

    // What tile_coder_exact_bytes proves of the producer
`ifndef ANY_EXACT_BYTES
    always_comb begin
        if (choice_valid)
            assume (exact_bytes >= MIN_PAYLOAD);
    end
`endif

    // Every register matches, which makes the proof one induction step
    `define SAME(name) assert (original.name == mutant.name)

    always_comb begin
        `SAME(header_charge);
        `SAME(fallback_charge);
        `SAME(exact_threshold);
        `SAME(refilled);
        `SAME(charged);
        `SAME(exact_floor);
        `SAME(fallback_floor);
        `SAME(ack_credit);
        assert (grant_exact[0] == grant_exact[1]);
        assert (grant_fallback[0] == grant_fallback[1]);
        assert (admit_grant[0] == admit_grant[1]);
        assert (bucket_level[0] == bucket_level[1]);
    end

endmodule
