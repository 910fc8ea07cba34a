// Simulation stand-in for foe_sync with the arrival spread of a real crossing.
// Each change of d may reach the first stage one destination cycle late, as a
// slow route would deliver it, and each bit of that change may then settle a
// further cycle late, as a metastable flop could. Bits of one change never
// overtake an earlier change, so a Gray pointer stays a valid code, but two
// synchronizers can disagree for up to two cycles.
module foe_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] current = '0;
    logic [WIDTH-1:0] earlier = '0;
    logic [WIDTH-1:0] changed = '0;
    logic             slow = 1'b0;
    logic [WIDTH-1:0] late = '0;
    logic [WIDTH-1:0] arriving;

    always @(d) begin
        earlier = current;
        current = d;
        changed = d ^ earlier;
        slow = $urandom_range(0, 1) == 1;
    end

    always @(posedge clk) begin
        arriving = slow ? earlier : d;
        slow <= 1'b0;
        for (int k = 0; k < WIDTH; k++) begin
            if (arriving[k] != stage1[k] && changed[k] && !late[k] && $urandom_range(0, 1) == 1) begin
                late[k] <= 1'b1;
            end else begin
                stage1[k] <= arriving[k];
                late[k] <= 1'b0;
            end
        end
        q <= stage1;
    end

endmodule
