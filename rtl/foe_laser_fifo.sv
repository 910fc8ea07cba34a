// Four-entry FIFO of whole laser requests from clk into fab_clk. The entries are
// clk-domain flops, the pointers are 3-bit Gray counters crossing through
// synchronizers, and the fabric side reads an entry only after the synchronized
// write pointer shows it written. Either reset is carried to the other side by a
// req/ack handshake, so the two pointers are always cleared together.
module foe_laser_fifo (
    input  logic        clk,
    input  logic        rst,
    input  logic        fab_clk,
    input  logic        fab_rst,
    input  logic        write_valid,
    input  logic [63:0] write_data,
    output logic        write_ready,
    output logic        read_valid,
    output logic [63:0] read_data,
    input  logic        read_pop
);

    logic [63:0] entries [4];

    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer_sync;
    logic        core_req;
    logic        core_ack;
    logic        fab_req_sync;
    logic        fab_ack_sync;
    logic        core_clear;
    logic        core_active;

    logic [2:0]  read_pointer;
    logic [2:0]  write_pointer_sync;
    logic        fab_req;
    logic        fab_ack;
    logic        core_req_sync;
    logic        core_ack_sync;
    logic        fab_clear;
    logic        fab_active;

    // Core side
    foe_sync #(.WIDTH(3)) u_read_pointer_sync (
        .clk (clk),
        .d   (read_pointer),
        .q   (read_pointer_sync)
    );

    foe_sync #(.WIDTH(2)) u_fab_handshake_sync (
        .clk (clk),
        .d   ({fab_req, fab_ack}),
        .q   ({fab_req_sync, fab_ack_sync})
    );

    foe_laser_handshake u_core_handshake (
        .clk                (clk),
        .rst                (rst),
        .other_req          (fab_req_sync),
        .other_ack          (fab_ack_sync),
        .other_pointer_zero (read_pointer_sync == 3'd0),
        .req                (core_req),
        .ack                (core_ack),
        .clear              (core_clear),
        .active             (core_active)
    );

    logic [2:0] write_binary;
    logic [2:0] write_binary_next;
    logic       full;
    logic       write;

    assign write_binary = {write_pointer[2], ^write_pointer[2:1], ^write_pointer};
    assign write_binary_next = write_binary + 3'd1;
    assign full = write_pointer == {~read_pointer_sync[2:1], read_pointer_sync[0]};
    assign write_ready = core_active & ~full;
    assign write = write_valid & write_ready;

    always_ff @(posedge clk) begin
        if (core_clear) begin
            write_pointer <= 3'd0;
        end else if (write) begin
            write_pointer <= write_binary_next ^ {1'b0, write_binary_next[2:1]};
        end
    end

    // Entries are never cleared; the pointers alone say what is valid
    always_ff @(posedge clk) begin
        if (write) begin
            entries[write_binary[1:0]] <= write_data;
        end
    end

    // Fabric side
    foe_sync #(.WIDTH(3)) u_write_pointer_sync (
        .clk (fab_clk),
        .d   (write_pointer),
        .q   (write_pointer_sync)
    );

    foe_sync #(.WIDTH(2)) u_core_handshake_sync (
        .clk (fab_clk),
        .d   ({core_req, core_ack}),
        .q   ({core_req_sync, core_ack_sync})
    );

    foe_laser_handshake u_fab_handshake (
        .clk                (fab_clk),
        .rst                (fab_rst),
        .other_req          (core_req_sync),
        .other_ack          (core_ack_sync),
        .other_pointer_zero (write_pointer_sync == 3'd0),
        .req                (fab_req),
        .ack                (fab_ack),
        .clear              (fab_clear),
        .active             (fab_active)
    );

    logic [2:0] read_binary;
    logic [2:0] read_binary_next;

    assign read_binary = {read_pointer[2], ^read_pointer[2:1], ^read_pointer};
    assign read_binary_next = read_binary + 3'd1;
    assign read_valid = fab_active & (read_pointer != write_pointer_sync);

    always_ff @(posedge fab_clk) begin
        if (fab_clear) begin
            read_pointer <= 3'd0;
        end else if (read_pop) begin
            read_pointer <= read_binary_next ^ {1'b0, read_binary_next[2:1]};
        end
    end

    // The entry is stable here: its write was seen through the synchronized pointer
    assign read_data = entries[read_binary[1:0]];

    always_ff @(posedge fab_clk) begin
        if (!fab_rst) begin
            assert (!(read_pop && !read_valid));
        end
    end

endmodule
