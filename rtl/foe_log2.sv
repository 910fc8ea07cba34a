// log2 of a bin with 10 fractional bits: leading-one position, then the table, one register stage each
module foe_log2 (
    input  logic        clk,
    input  logic [31:0] value,
    output logic [15:0] log_value
);

    // Normalize so the leading one lands on bit 31
    logic [31:0] normalized;
    logic [4:0]  position;

    always_comb begin
        normalized = value;
        position = 5'd31;
        if (normalized[31:16] == 16'd0) begin
            normalized = normalized << 16;
            position = position - 5'd16;
        end
        if (normalized[31:24] == 8'd0) begin
            normalized = normalized << 8;
            position = position - 5'd8;
        end
        if (normalized[31:28] == 4'd0) begin
            normalized = normalized << 4;
            position = position - 5'd4;
        end
        if (normalized[31:30] == 2'd0) begin
            normalized = normalized << 2;
            position = position - 5'd2;
        end
        if (!normalized[31]) begin
            normalized = normalized << 1;
            position = position - 5'd1;
        end
    end

    logic       nonzero;
    logic [4:0] exponent;
    logic [6:0] fraction;

    always_ff @(posedge clk) begin
        nonzero <= normalized[31];
        exponent <= position;
        fraction <= normalized[30:24];
    end

    // Table lookup
    logic [9:0] fraction_log;

    foe_log2_rom u_rom (
        .fraction (fraction),
        .value    (fraction_log)
    );

    always_ff @(posedge clk) begin
        log_value <= nonzero ? {1'b0, exponent, fraction_log} : 16'd0;
    end

endmodule
