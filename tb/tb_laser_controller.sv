// Laser controller model on the fabric clock: ready policy, request pairing and port rules
// The monitors update their own state in order within each edge, so blocking assignments are intended.
/* verilator lint_off BLKSEQ */
module tb_laser_controller (
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic [31:0] las_data,
    input  logic        las_valid,
    output logic        las_ready,
    input  logic [1:0]  mode,
    input  int unsigned seed,
    output logic        pair_valid,
    output logic [63:0] pair_data,
    output int          words,
    output int          errors
);
    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [1:0] READY_HIGH = 2'd0;
    localparam logic [1:0] READY_RANDOM = 2'd1;
    localparam logic [1:0] READY_LOW = 2'd2;
    localparam logic [1:0] READY_ONE_WORD = 2'd3;
    localparam int LONGEST_STALL = 8;
    localparam int PRINT_LIMIT = 8;

    logic        sync1;
    logic        sync2;
    logic        sync3;
    logic        reset_seen;
    logic        reset_seen_before;
    logic        armed;
    logic        half;
    logic [31:0] word0;
    logic        last_valid;
    logic        last_ready;
    logic [31:0] last_data;
    int          edges;
    int          stall;
    int unsigned state;
    logic        seeded;

    initial begin
        las_ready = 1'b0;
        pair_valid = 1'b0;
        pair_data = '0;
        words = 0;
        errors = 0;
        sync1 = 1'b0;
        sync2 = 1'b0;
        sync3 = 1'b0;
        reset_seen = 1'b1;
        reset_seen_before = 1'b1;
        armed = 1'b0;
        half = 1'b0;
        word0 = '0;
        last_valid = 1'b0;
        last_ready = 1'b0;
        last_data = '0;
        edges = 0;
        stall = 0;
        state = 32'h1234_5678;
        seeded = 1'b0;
    end

    function automatic int unsigned next_random();
        if (!seeded) begin
            state = (seed * 32'h9E37_79B9) ^ 32'h2545_F491;
            seeded = 1'b1;
        end
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic void fail(input string message);
        if (errors < PRINT_LIMIT) begin
            $display("BENCH FAIL laser port at %0.1f ns: %s", $realtime, message);
        end else if (errors == PRINT_LIMIT) begin
            $display("BENCH FAIL laser port: further failures are counted but not printed");
        end
        errors++;
    endfunction

    // Sampling
    always @(posedge fab_clk) begin
        reset_seen_before = reset_seen;
        reset_seen = !sync3;
        sync3 = sync2;
        sync2 = sync1;
        sync1 = fab_rst_n;
        edges++;
        pair_valid <= 1'b0;

        if (armed) begin
            if ($isunknown(las_valid) || (las_valid && $isunknown(las_data))) begin
                fail($sformatf("unknown las_valid or las_data (%b, %h)", las_valid, las_data));
            end

            // No transfer is offered while the fabric side is in reset
            if ((reset_seen || reset_seen_before) && las_valid) begin
                fail("las_valid high while the fabric side is in reset");
            end

            // An offered word stays until it is taken
            if (last_valid && !last_ready && !reset_seen_before && !reset_seen) begin
                if (!las_valid) begin
                    fail($sformatf("las_valid fell before word %h was taken", last_data));
                end else if (las_data !== last_data) begin
                    fail($sformatf("las_data changed from %h to %h while waiting", last_data, las_data));
                end
            end

            // Pairing
            if (las_valid && las_ready) begin
                words++;
                if (!half) begin
                    word0 = las_data;
                    half = 1'b1;
                end else begin
                    pair_valid <= 1'b1;
                    pair_data <= {word0, las_data};
                    half = 1'b0;
                end
            end

            // A pair cut by the fabric reset is discarded
            if (reset_seen) begin
                half = 1'b0;
            end
        end

        last_valid = las_valid;
        last_ready = las_ready;
        last_data = las_data;

        // The outputs are defined once the synchronized reset has acted
        if (reset_seen && edges >= 4) begin
            armed = 1'b1;
        end
    end

    // Ready policy
    always @(negedge fab_clk) begin
        case (mode)
            READY_HIGH: las_ready = 1'b1;
            READY_LOW: las_ready = 1'b0;
            READY_ONE_WORD: las_ready = !half;
            READY_RANDOM: begin
                if (stall >= LONGEST_STALL || next_random() % 2 == 0) begin
                    las_ready = 1'b1;
                    stall = 0;
                end else begin
                    las_ready = 1'b0;
                    stall++;
                end
            end
        endcase
    end

endmodule
