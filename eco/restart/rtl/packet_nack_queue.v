// Queue of four NACKed sequence numbers waiting for their replay.
module packet_nack_queue (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         nack_valid,
    input  wire [15:0]  nack_sequence,
    input  wire         nack_current,      // carries the session in force

    output wire         head_valid,
    output wire [15:0]  head_sequence,
    input  wire         pop,

    output reg          event_nack,
    output reg          event_nack_dropped
);

    reg  [15:0] entry [0:3];
    reg  [1:0]  read_index;
    reg  [1:0]  write_index;
    reg  [2:0]  count;
    wire        full;
    wire        push;

    // A NACK that finds four waiting is dropped even if one leaves in the same cycle
    assign full = count[2];
    assign push = nack_valid & nack_current & ~full;

    always @(posedge clk) begin
        if (push) begin
            entry[write_index] <= nack_sequence;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index         <= 2'd0;
            write_index        <= 2'd0;
            count              <= 3'd0;
            event_nack         <= 1'b0;
            event_nack_dropped <= 1'b0;
        end else begin
            if (push) begin
                write_index <= write_index + 2'd1;
            end
            if (pop) begin
                read_index <= read_index + 2'd1;
            end
            count              <= count + {2'd0, push} - {2'd0, pop};
            event_nack         <= push;
            event_nack_dropped <= nack_valid & (full | ~nack_current);
        end
    end

    assign head_valid    = (count != 3'd0);
    assign head_sequence = entry[read_index];

endmodule
