// Laser port. Requests from the fit cross into fab_clk through a four-entry FIFO,
// and the output stage sends each one as two transfers, origin error first. The
// output stage answers only to the fabric reset, so a request it has started is
// always finished.
module foe_laser_bridge (
    input  logic        clk,
    input  logic        rst,
    input  logic        fab_clk,
    input  logic        fab_rst,
    input  logic        fab_rst_next,
    input  logic        las_req_valid,
    input  logic [63:0] las_req_data,
    output logic        las_req_ready,
    output logic [31:0] las_data,
    output logic        las_valid,
    input  logic        las_ready
);

    logic        read_valid;
    logic [63:0] read_data;
    logic        read_pop;

    foe_laser_fifo u_fifo (
        .clk         (clk),
        .rst         (rst),
        .fab_clk     (fab_clk),
        .fab_rst     (fab_rst),
        .write_valid (las_req_valid),
        .write_data  (las_req_data),
        .write_ready (las_req_ready),
        .read_valid  (read_valid),
        .read_data   (read_data),
        .read_pop    (read_pop)
    );

    // Output stage
    logic        second;
    logic [31:0] second_word;

    assign read_pop = ~las_valid & read_valid & ~fab_rst_next;

    always_ff @(posedge fab_clk) begin
        if (fab_rst || fab_rst_next) begin
            las_valid <= 1'b0;
            second <= 1'b0;
        end else if (read_pop) begin
            las_valid <= 1'b1;
            second <= 1'b0;
        end else if (las_valid && las_ready) begin
            las_valid <= ~second;
            second <= ~second;
        end
    end

    always_ff @(posedge fab_clk) begin
        if (read_pop) begin
            las_data <= read_data[63:32];
            second_word <= read_data[31:0];
        end else if (las_valid && las_ready && !second) begin
            las_data <= second_word;
        end
    end

endmodule
