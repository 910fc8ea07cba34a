// Sequential restoring divider, one quotient bit per cycle. The numerator is signed and the
// divisor positive; the quotient truncates toward zero and is returned modulo 2^RESULT_WIDTH.
// The caller states how many quotient bits it needs, so only those steps are run. The start
// cycle only takes the operands, and the magnitude is formed in the next one.
module foe_divider #(
    parameter int NUMERATOR_WIDTH = 50,
    parameter int DIVISOR_WIDTH   = 27,
    parameter int RESULT_WIDTH    = 24,
    parameter int SHORT_QUOTIENT  = 15,
    parameter int LONG_QUOTIENT   = 28
) (
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       start,
    input  logic                       long_quotient,
    input  logic [NUMERATOR_WIDTH:0]   numerator,
    input  logic [DIVISOR_WIDTH-1:0]   divisor,
    output logic                       busy,
    output logic                       done,
    output logic [RESULT_WIDTH-1:0]    quotient
);

    localparam int CountWidth = $clog2(LONG_QUOTIENT + 1);

    logic [CountWidth-1:0]      count;
    logic                       preparing;
    logic                       long_held;
    logic                       finishing;
    logic                       negative;
    logic [NUMERATOR_WIDTH-1:0] dividend;
    logic [DIVISOR_WIDTH-1:0]   remainder;
    logic [DIVISOR_WIDTH-1:0]   divisor_held;

    // Magnitude: the bits above the quotient go straight into the remainder, and the rest
    // are left-aligned so that the quotient ends up in the low bits of the dividend
    logic [NUMERATOR_WIDTH-1:0] magnitude;
    logic [NUMERATOR_WIDTH-1:0] high_part;
    logic [NUMERATOR_WIDTH-1:0] low_part;

    assign magnitude = negative ? NUMERATOR_WIDTH'(-{negative, dividend}) : dividend;
    assign high_part = long_held ? magnitude >> LONG_QUOTIENT : magnitude >> SHORT_QUOTIENT;
    assign low_part = long_held ? magnitude << (NUMERATOR_WIDTH - LONG_QUOTIENT)
                                : magnitude << (NUMERATOR_WIDTH - SHORT_QUOTIENT);

    // Step
    logic [DIVISOR_WIDTH:0]   trial;
    logic [DIVISOR_WIDTH-1:0] difference;
    logic                     fits;

    assign trial = {remainder, dividend[NUMERATOR_WIDTH-1]};
    assign difference = DIVISOR_WIDTH'(trial - {1'b0, divisor_held});
    assign fits = trial >= {1'b0, divisor_held};

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= '0;
            preparing <= 1'b0;
            finishing <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= finishing;
            finishing <= (count == CountWidth'(1));
            preparing <= start;
            if (preparing) begin
                count <= long_held ? CountWidth'(LONG_QUOTIENT) : CountWidth'(SHORT_QUOTIENT);
            end else if (count != '0) begin
                count <= count - CountWidth'(1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            negative <= numerator[NUMERATOR_WIDTH];
            dividend <= numerator[NUMERATOR_WIDTH-1:0];
            long_held <= long_quotient;
            divisor_held <= divisor;
        end else if (preparing) begin
            dividend <= low_part;
            remainder <= DIVISOR_WIDTH'(high_part);
        end else if (count != '0) begin
            dividend <= {dividend[NUMERATOR_WIDTH-2:0], fits};
            remainder <= fits ? difference : trial[DIVISOR_WIDTH-1:0];
        end
    end

    // Sign, applied to the low bits only because the caller keeps RESULT_WIDTH bits
    always_ff @(posedge clk) begin
        if (finishing) begin
            quotient <= negative ? -dividend[RESULT_WIDTH-1:0] : dividend[RESULT_WIDTH-1:0];
        end
    end

    assign busy = preparing | (count != '0) | finishing | done;

    // The quotient fits in the steps run only if the bits above it are below the divisor.
    // A zero divisor is allowed because the interpolation discards that quotient.
    always_ff @(posedge clk) begin
        if (!rst && start) begin
            assert (numerator != {1'b1, {NUMERATOR_WIDTH{1'b0}}})
                else $error("divider numerator out of range");
            assert (!busy)
                else $error("divider started while busy");
        end
        if (!rst && preparing) begin
            assert (divisor_held == '0 || high_part < NUMERATOR_WIDTH'(divisor_held))
                else $error("quotient wider than %0d bits", long_held ? LONG_QUOTIENT : SHORT_QUOTIENT);
        end
    end

endmodule
