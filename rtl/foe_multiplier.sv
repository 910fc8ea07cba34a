// Sequential multiply-accumulate, one multiplier bit per cycle from the LSB. A product
// either replaces the accumulator or is added to or subtracted from it.
module foe_multiplier #(
    parameter int MULTIPLICAND_WIDTH = 38,
    parameter int MULTIPLIER_WIDTH   = 16,
    parameter int PRODUCT_WIDTH      = 51
) (
    input  logic                          clk,
    input  logic                          rst,
    input  logic                          start,
    input  logic                          accumulate,
    input  logic                          subtract,
    input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
    input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
    output logic                          busy,
    output logic                          done,
    output logic [PRODUCT_WIDTH-1:0]      product
);

    localparam int CountWidth = $clog2(MULTIPLIER_WIDTH + 1);

    logic [CountWidth-1:0]       count;
    logic                        negate;
    logic [PRODUCT_WIDTH-1:0]    addend;
    logic [MULTIPLIER_WIDTH-1:0] bits;

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
            done <= 1'b0;
        end else begin
            done <= (count == CountWidth'(1));
            if (start) begin
                count <= CountWidth'(MULTIPLIER_WIDTH);
            end else if (count != '0) begin
                count <= count - CountWidth'(1);
            end
        end
    end

    // The multiplicand is signed and sign-extended to the accumulator width
    always_ff @(posedge clk) begin
        if (start) begin
            negate <= subtract;
            addend <= PRODUCT_WIDTH'($signed(multiplicand));
            bits <= multiplier;
            if (!accumulate) begin
                product <= '0;
            end
        end else if (count != '0) begin
            addend <= addend << 1;
            bits <= bits >> 1;
            if (bits[0]) begin
                product <= negate ? product - addend : product + addend;
            end
        end
    end

    assign busy = (count != '0) | done;

    always_ff @(posedge clk) begin
        if (!rst && start) begin
            assert (count == '0)
                else $error("multiplier started while busy");
        end
    end

endmodule
