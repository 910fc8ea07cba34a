// Block sequencer of the capture ring. It counts committed blocks, starts the
// oldest one at phase 0 and steps the phase from 0 to 511 (X pass, then Y pass),
// reading one ring word in every fourth cycle. After the last block it runs one
// more 512-cycle period with no reads so the pipeline behind it drains, then stops.
module foe_sequencer (
    input  logic       clk,
    input  logic       rst,
    input  logic       commit,
    output logic       run,
    output logic [8:0] phase,
    output logic       ready_next,
    output logic       read_enable,
    output logic [7:0] read_address,
    output logic       load,
    output logic [2:0] block_carrier
);

    logic       draining;
    logic [2:0] ring_count;
    logic [1:0] read_slot;
    logic [2:0] next_carrier;

    logic       reading;
    logic       release_slot;
    logic       phase_end;
    logic       start;
    logic [2:0] ring_count_next;
    logic       run_next;
    logic [8:0] phase_next;

    // Ring occupancy
    assign reading = run & ~draining;
    assign release_slot = reading & (phase == 9'd508);
    assign ring_count_next = ring_count + {2'd0, commit} - {2'd0, release_slot};

    // Start and stop
    assign phase_end = run & (phase == 9'd511);
    assign start = (~run | phase_end) & (ring_count != 3'd0);
    assign run_next = start | (run & ~(phase_end & draining));
    assign phase_next = run ? phase + 9'd1 : 9'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            run <= 1'b0;
            draining <= 1'b0;
            phase <= 9'd0;
            ring_count <= 3'd0;
            read_slot <= 2'd0;
            next_carrier <= 3'd0;
            block_carrier <= 3'd0;
        end else begin
            ring_count <= ring_count_next;
            run <= run_next;
            phase <= phase_next;

            if (phase_end & ~draining) begin
                read_slot <= read_slot + 2'd1;
            end

            if (start) begin
                draining <= 1'b0;
                block_carrier <= next_carrier;
                next_carrier <= next_carrier + 3'd1;
            end else if (phase_end) begin
                draining <= ~draining;
            end
        end
    end

    // Ready for the next cycle: no beat in a read slot and never a fifth block
    assign ready_next = ~(run_next & (phase_next[1:0] == 2'd0)) & (ring_count_next != 3'd4);

    // Ring reads one cycle after the read slot, data one cycle later
    assign read_enable = reading & (phase[1:0] == 2'd1);
    assign read_address = {read_slot, phase[7:2]};
    assign load = reading & (phase[1:0] == 2'd2);

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (ring_count <= 3'd4);
            assert (!(commit && ring_count == 3'd4));
        end
    end

endmodule
