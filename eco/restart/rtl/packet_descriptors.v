// Descriptor table of the retransmit ring and the queue of valid sequence numbers.
module packet_descriptors (
    input  wire         clk,
    input  wire         rst_n,

    // WRITER
    input  wire         record,            // a packet starts at record_start
    input  wire [10:0]  record_start,
    input  wire         complete,          // its last word is written
    input  wire         invalidate,        // the oldest valid packet is given up
    input  wire         session_write,     // SESSION changes at this edge
    output wire [15:0]  next_sequence,     // number of the packet being written
    output wire [10:0]  start_read,        // oldest_start, or lookup_start in a lookup cycle
    output wire         ring_empty,
    output wire         table_full,        // 64 valid packets
    output wire         oldest_sent,

    // TRANSMIT
    input  wire         first_sent,        // a first transmission has read its last word
    output wire         unsent,            // a written packet waits for its first transmission
    input  wire         lookup_turn,       // the read port serves the lookup this cycle
    input  wire [15:0]  lookup_sequence,
    output wire         lookup_replayable
);

    // The valid packets are oldest to oldest + valid_count - 1, and the sent
    // ones among them oldest to oldest + sent_count - 1, so an entry needs
    // only its start word. A packet's length is read back from its own IPv4
    // header in the ring.
    reg  [10:0] start_word [0:63];
    reg  [15:0] oldest;
    reg  [15:0] newest;
    reg  [6:0]  valid_count;
    reg  [6:0]  sent_count;
    reg  [6:0]  floor_count;               // valid packets from oldest that no replay may answer
    wire [15:0] lookup_offset;
    wire [5:0]  read_index;

    always @(posedge clk) begin
        if (record) begin
            start_word[newest[5:0]] <= record_start;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            oldest      <= 16'd0;
            newest      <= 16'd0;
            valid_count <= 7'd0;
            sent_count  <= 7'd0;
            floor_count <= 7'd0;
        end else begin
            if (invalidate) begin
                oldest <= oldest + 16'd1;
            end
            if (complete) begin
                newest <= newest + 16'd1;
            end
            valid_count <= valid_count + {6'd0, complete} - {6'd0, invalidate};
            sent_count  <= sent_count + {6'd0, first_sent} - {6'd0, invalidate};

            // The packet being written, or the next one, may carry the old
            // value, so the floor is set one past the valid packets.
            if (session_write) begin
                floor_count <= valid_count + 7'd1 - {6'd0, invalidate};
            end else if (invalidate & (floor_count != 7'd0)) begin
                floor_count <= floor_count - 7'd1;
            end
        end
    end

    assign next_sequence = newest;
    assign ring_empty    = (valid_count == 7'd0);
    assign table_full    = valid_count[6];
    assign oldest_sent   = (sent_count != 7'd0);
    assign unsent        = (sent_count != valid_count);

    // READ PORT
    // The writer reads the oldest start and the transmit engine a NACKed
    // packet's start, never in the same cycle, so one 64-way mux serves both.
    assign read_index = lookup_turn ? lookup_sequence[5:0] : oldest[5:0];
    assign start_read = start_word[read_index];

    // LOOKUP
    assign lookup_offset     = lookup_sequence - oldest;
    assign lookup_replayable = (lookup_offset[15:7] == 9'd0) & (lookup_offset[6:0] < sent_count)
                             & (lookup_offset[6:0] >= floor_count);

endmodule
