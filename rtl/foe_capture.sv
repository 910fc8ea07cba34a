// Monitor-stream slave. Accepted beats are registered, sorted into packets and
// written into a ring of four 64-word block slots in the 256x128 SRAM; a block
// counts as committed with the handshake of its 64th beat, and any packet of the
// wrong shape or carrier is accepted and discarded. The sequencer reads each
// committed block twice and we serialize one symbol per cycle to the fourth power.
module foe_capture (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_next,
    input  logic         scan_en,
    input  logic [127:0] mon_tdata,
    input  logic [4:0]   mon_tuser,
    input  logic         mon_tvalid,
    input  logic         mon_tlast,
    output logic         mon_tready,
    output logic         run,
    output logic         sym_valid,
    output logic [7:0]   sym_i,
    output logic [7:0]   sym_q,
    output logic [7:0]   sym_index,
    output logic         sym_pass,
    output logic [2:0]   sym_carrier,
    output logic         cfg_wr,
    output logic         cfg_rd,
    output logic [7:0]   cfg_addr,
    output logic [31:0]  cfg_wdata,
    output logic         out_of_turn,
    output logic         bad_packet
);

    localparam logic [1:0] Symbols = 2'd0;
    localparam logic [1:0] ConfigWrite = 2'd1;
    localparam logic [1:0] ConfigRead = 2'd2;

    logic accept;

    assign accept = mon_tvalid & mon_tready;

    // Input registers
    logic         input_clk;
    logic         in_valid;
    logic [127:0] in_data;
    logic [4:0]   in_user;
    logic         in_last;

    foe_clock_gate u_input_gate (
        .clk     (clk),
        .en      (accept),
        .rst     (rst),
        .test_en (scan_en),
        .gclk    (input_clk)
    );

    always_ff @(posedge input_clk) begin
        in_data <= mon_tdata;
        in_user <= mon_tuser;
        in_last <= mon_tlast;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= accept;
        end
    end

    // Packet state
    // beat_count holds the beats seen so far modulo 64, and filled is set once
    // 64 have arrived, so any further beat makes the packet too long.
    logic       in_packet;
    logic [1:0] packet_type;
    logic       in_turn;
    logic       filled;
    logic [5:0] beat_count;
    logic [2:0] expected_carrier;
    logic [1:0] write_slot;

    logic       first_beat;
    logic [1:0] beat_type;
    logic       beat_in_turn;
    logic       beat_oversize;
    logic [5:0] beat_index;
    logic [5:0] beats_after;
    logic       beat_fills;
    logic       block_write;
    logic       block_done;
    logic       block_commit;

    assign first_beat = ~in_packet;
    assign beat_type = first_beat ? in_user[4:3] : packet_type;
    assign beat_in_turn = first_beat ? (in_user[2:0] == expected_carrier) : in_turn;
    assign beat_oversize = ~first_beat & filled;
    assign beat_index = first_beat ? 6'd0 : beat_count;
    assign beats_after = beat_index + 6'd1;
    assign beat_fills = ~beat_oversize & (beat_index == 6'd63);

    assign block_write = in_valid & (beat_type == Symbols) & beat_in_turn & ~beat_oversize;
    assign block_done = in_valid & in_last & (beat_type == Symbols) & beat_fills;
    assign block_commit = block_done & beat_in_turn;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_packet <= 1'b0;
            packet_type <= Symbols;
            in_turn <= 1'b0;
            filled <= 1'b0;
            beat_count <= 6'd0;
            expected_carrier <= 3'd0;
            write_slot <= 2'd0;
        end else begin
            if (in_valid) begin
                in_packet <= ~in_last;
                packet_type <= beat_type;
                in_turn <= beat_in_turn;
                filled <= beat_oversize | beat_fills;
                beat_count <= beats_after;
            end

            if (block_commit) begin
                expected_carrier <= expected_carrier + 3'd1;
                write_slot <= write_slot + 2'd1;
            end
        end
    end

    // Packet outcome
    logic config_beat;

    assign config_beat = in_valid & first_beat & in_last;
    assign cfg_wr = config_beat & (in_user[4:3] == ConfigWrite);
    assign cfg_rd = config_beat & (in_user[4:3] == ConfigRead);
    assign cfg_addr = in_data[7:0];
    assign cfg_wdata = in_data[63:32];
    assign out_of_turn = block_done & ~beat_in_turn;
    assign bad_packet = in_valid & in_last & ~cfg_wr & ~cfg_rd & ~block_done;

    // Commit at the handshake
    // The sequencer counts a block in the cycle its 64th beat is accepted, one cycle
    // before the beat reaches the input registers, so we look one beat ahead here.
    logic next_in_packet;
    logic next_completes;
    logic commit;

    assign next_in_packet = in_valid ? ~in_last : in_packet;
    assign next_completes = next_in_packet
                          & ((in_valid ? beat_type : packet_type) == Symbols)
                          & (in_valid ? beat_in_turn : in_turn)
                          & ~(in_valid ? beat_oversize | beat_fills : filled)
                          & ((in_valid ? beats_after : beat_count) == 6'd63);
    assign commit = accept & mon_tlast & next_completes;

    // Sequencer
    logic       ready_next;
    logic [8:0] phase;
    logic       read_enable;
    logic [7:0] read_address;
    logic       load;
    logic [2:0] block_carrier;

    foe_sequencer u_sequencer (
        .clk           (clk),
        .rst           (rst),
        .commit        (commit),
        .run           (run),
        .phase         (phase),
        .ready_next    (ready_next),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .load          (load),
        .block_carrier (block_carrier)
    );

    // Ready, held low for two cycles after reset
    logic awake;

    always_ff @(posedge clk) begin
        if (rst) begin
            awake <= 1'b0;
            mon_tready <= 1'b0;
        end else begin
            awake <= 1'b1;
            mon_tready <= awake & ready_next & ~rst_next;
        end
    end

    // Ring memory
    logic         ring_enable;
    logic [7:0]   ring_address;
    logic [127:0] ring_data;

    assign ring_enable = block_write | read_enable;
    assign ring_address = block_write ? {write_slot, beat_index} : read_address;

    foe_sram_256x128 u_ring (
        .clk          (clk),
        .enable       (ring_enable),
        .write_enable (block_write),
        .address      (ring_address),
        .write_data   (in_data),
        .read_data    (ring_data)
    );

    // Symbol serializer
    logic [63:0] pass_word;
    logic [47:0] held_symbols;
    logic [1:0]  held_count;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            pass_word[16*s +: 16] = phase[8] ? ring_data[32*s+16 +: 16] : ring_data[32*s +: 16];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sym_valid <= 1'b0;
            held_count <= 2'd0;
        end else if (load) begin
            sym_valid <= 1'b1;
            held_count <= 2'd3;
        end else begin
            sym_valid <= held_count != 2'd0;
            held_count <= held_count - {1'b0, held_count != 2'd0};
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            sym_i <= pass_word[7:0];
            sym_q <= pass_word[15:8];
            held_symbols <= pass_word[63:16];
            sym_index <= {phase[7:2], 2'd0};
            sym_pass <= phase[8];
            sym_carrier <= block_carrier;
        end else if (held_count != 2'd0) begin
            sym_i <= held_symbols[7:0];
            sym_q <= held_symbols[15:8];
            held_symbols <= {16'd0, held_symbols[47:16]};
            sym_index <= sym_index + 8'd1;
        end
    end

    // Checks
    logic commit_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            commit_seen <= 1'b0;
        end else begin
            commit_seen <= commit;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(block_write && read_enable));
            assert (commit_seen == block_commit);
        end
    end

    // No beat is ever accepted in a read slot
    no_beat_in_read_slot: assert property (@(posedge clk) disable iff (rst)
        !(accept && run && phase[1:0] == 2'd0));

endmodule
