// Return-stream sink: ready policy and the AXI4-Stream rules of the reply port
// The monitors update their own state in order within each edge, so blocking assignments are intended.
/* verilator lint_off BLKSEQ */
module tb_return_sink (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] ret_tdata,
    input  logic        ret_tvalid,
    input  logic        ret_tlast,
    output logic        ret_tready,
    input  logic [1:0]  mode,
    input  int unsigned seed,
    output int          errors
);
    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [1:0] READY_RANDOM = 2'd1;
    localparam logic [1:0] READY_LOW = 2'd2;
    localparam int LONGEST_STALL = 8;
    localparam int PRINT_LIMIT = 8;

    logic        sync1;
    logic        sync2;
    logic        sync3;
    logic        reset_seen;
    logic        reset_seen_before;
    logic        armed;
    logic        last_valid;
    logic        last_ready;
    logic [31:0] last_data;
    logic        last_tlast;
    int          edges;
    int          stall;
    int unsigned state;
    logic        seeded;

    initial begin
        ret_tready = 1'b1;
        errors = 0;
        sync1 = 1'b0;
        sync2 = 1'b0;
        sync3 = 1'b0;
        reset_seen = 1'b1;
        reset_seen_before = 1'b1;
        armed = 1'b0;
        last_valid = 1'b0;
        last_ready = 1'b0;
        last_data = '0;
        last_tlast = 1'b0;
        edges = 0;
        stall = 0;
        state = 32'h8765_4321;
        seeded = 1'b0;
    end

    function automatic int unsigned next_random();
        if (!seeded) begin
            state = (seed * 32'h85EB_CA6B) ^ 32'h1B87_3593;
            seeded = 1'b1;
        end
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic void fail(input string message);
        if (errors < PRINT_LIMIT) begin
            $display("BENCH FAIL return stream at %0.1f ns: %s", $realtime, message);
        end else if (errors == PRINT_LIMIT) begin
            $display("BENCH FAIL return stream: further failures are counted but not printed");
        end
        errors++;
    endfunction

    always @(posedge clk) begin
        reset_seen_before = reset_seen;
        reset_seen = !sync3;
        sync3 = sync2;
        sync2 = sync1;
        sync1 = rst_n;
        edges++;

        if (armed) begin
            if ($isunknown(ret_tvalid) || (ret_tvalid && $isunknown({ret_tdata, ret_tlast}))) begin
                fail($sformatf("unknown ret_tvalid, ret_tdata or ret_tlast (%b, %h, %b)",
                               ret_tvalid, ret_tdata, ret_tlast));
            end
            if (ret_tvalid && !ret_tlast) begin
                fail("a reply without ret_tlast");
            end

            // A reply stays until it is taken, unless a core reset clears it
            if (last_valid && !last_ready && !reset_seen_before && !reset_seen) begin
                if (!ret_tvalid) begin
                    fail($sformatf("ret_tvalid fell before reply %h was taken", last_data));
                end else if (ret_tdata !== last_data || ret_tlast !== last_tlast) begin
                    fail($sformatf("ret_tdata changed from %h to %h while waiting", last_data, ret_tdata));
                end
            end
        end

        last_valid = ret_tvalid;
        last_ready = ret_tready;
        last_data = ret_tdata;
        last_tlast = ret_tlast;

        if (reset_seen && edges >= 4) begin
            armed = 1'b1;
        end
    end

    // Ready policy
    always @(negedge clk) begin
        case (mode)
            READY_LOW: ret_tready = 1'b0;
            READY_RANDOM: begin
                if (stall >= LONGEST_STALL || next_random() % 2 == 0) begin
                    ret_tready = 1'b1;
                    stall = 0;
                end else begin
                    ret_tready = 1'b0;
                    stall++;
                end
            end
            default: ret_tready = 1'b1;
        endcase
    end

endmodule
