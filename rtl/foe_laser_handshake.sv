// One side of the laser FIFO's reset handshake; the two sides are identical.
// A reset raises req until the other side's ack returns, and we raise ack for the
// other side's req until its pointer reads zero. The side transfers only while
// neither side is resetting.
module foe_laser_handshake (
    input  logic clk,
    input  logic rst,
    input  logic other_req,
    input  logic other_ack,
    input  logic other_pointer_zero,
    output logic req,
    output logic ack,
    output logic clear,
    output logic active
);

    always_ff @(posedge clk) begin
        req <= rst | (req & ~other_ack);
        ack <= other_req | (ack & ~other_pointer_zero);
    end

    // The initiator keeps its pointer until acknowledged; the other side clears at once
    assign clear = (req & other_ack) | other_req;
    assign active = ~(rst | req | ack | other_req | other_ack);

endmodule
