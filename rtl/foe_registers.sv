// Configuration and status registers with readback on the return stream.
// Configuration beats write or read one register; a read reply waits in a single
// output register, and a read that finds it still occupied is dropped and counted.
// Status is latched from the fit unit once per round.
module foe_registers (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_next,
    input  logic         scan_en,
    input  logic         cfg_wr,
    input  logic         cfg_rd,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [7:0]   cfg_period,
    output logic [63:0]  cfg_weights,
    output logic [23:0]  cfg_start_origin,
    output logic [23:0]  cfg_start_spacing,
    output logic [31:0]  cfg_target_origin,
    output logic [31:0]  cfg_target_spacing,
    input  logic [191:0] est_freq,
    input  logic [7:0]   est_zero,
    input  logic [7:0]   est_sat,
    input  logic         fit_done,
    input  logic         no_fit,
    input  logic         single_fit,
    input  logic [23:0]  fit_origin,
    input  logic [23:0]  fit_spacing,
    input  logic         out_of_turn,
    input  logic         bad_packet,
    input  logic         las_drop,
    output logic [31:0]  ret_tdata,
    output logic         ret_tvalid,
    output logic         ret_tlast,
    input  logic         ret_tready
);

    localparam logic [31:0] IdValue = 32'h464F_4501;

    localparam logic [7:0] AddrId = 8'h00;
    localparam logic [7:0] AddrPeriod = 8'h01;
    localparam logic [7:0] AddrWeightLo = 8'h02;
    localparam logic [7:0] AddrWeightHi = 8'h03;
    localparam logic [7:0] AddrStartOrigin = 8'h04;
    localparam logic [7:0] AddrStartSpacing = 8'h05;
    localparam logic [7:0] AddrTargetOrigin = 8'h06;
    localparam logic [7:0] AddrTargetSpacing = 8'h07;
    localparam logic [7:0] AddrStatus = 8'h08;
    localparam logic [7:0] AddrBlockDrops = 8'h09;
    localparam logic [7:0] AddrOtherDrops = 8'h0A;
    localparam logic [7:0] AddrRounds = 8'h0B;
    localparam logic [7:0] AddrFitOrigin = 8'h0C;
    localparam logic [7:0] AddrFitSpacing = 8'h0D;
    localparam logic [4:0] AddrEstimateBase = 5'b0001_0;

    logic [15:0]  out_of_turn_count;
    logic [15:0]  bad_packet_count;
    logic [15:0]  laser_drop_count;
    logic [15:0]  read_drop_count;
    logic [31:0]  round_count;
    logic [7:0]   status_sat;
    logic         status_no_fit;
    logic         status_single;
    logic [7:0]   status_zero;
    logic [23:0]  last_origin;
    logic [23:0]  last_spacing;
    logic [191:0] estimates;
    logic         read_dropped;

    logic read_drop;

    assign read_drop = cfg_rd & ret_tvalid & ~ret_tready;

    // Gated clock for the whole block
    logic gclk;
    logic active;

    assign active = cfg_wr | cfg_rd | fit_done | out_of_turn | bad_packet | las_drop | read_dropped | ret_tvalid;

    foe_clock_gate u_clock_gate (
        .clk     (clk),
        .en      (active),
        .rst     (rst),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // Configuration writes
    always_ff @(posedge gclk) begin
        if (rst) begin
            cfg_period <= 8'd0;
            cfg_weights <= 64'd0;
            cfg_start_origin <= 24'd0;
            cfg_start_spacing <= 24'd0;
            cfg_target_origin <= 32'd0;
            cfg_target_spacing <= 32'd0;
        end else if (cfg_wr) begin
            case (cfg_addr)
                AddrPeriod: cfg_period <= cfg_wdata[7:0];
                AddrWeightLo: cfg_weights[31:0] <= cfg_wdata;
                AddrWeightHi: cfg_weights[63:32] <= cfg_wdata;
                AddrStartOrigin: cfg_start_origin <= cfg_wdata[23:0];
                AddrStartSpacing: cfg_start_spacing <= cfg_wdata[23:0];
                AddrTargetOrigin: cfg_target_origin <= cfg_wdata;
                AddrTargetSpacing: cfg_target_spacing <= cfg_wdata;
                default: ;
            endcase
        end
    end

    // Drop counters, saturating
    always_ff @(posedge gclk) begin
        if (rst) begin
            out_of_turn_count <= 16'd0;
            bad_packet_count <= 16'd0;
            laser_drop_count <= 16'd0;
            read_drop_count <= 16'd0;
            read_dropped <= 1'b0;
        end else begin
            read_dropped <= read_drop;
            if (out_of_turn && out_of_turn_count != 16'hFFFF) begin
                out_of_turn_count <= out_of_turn_count + 16'd1;
            end
            if (bad_packet && bad_packet_count != 16'hFFFF) begin
                bad_packet_count <= bad_packet_count + 16'd1;
            end
            if (las_drop && laser_drop_count != 16'hFFFF) begin
                laser_drop_count <= laser_drop_count + 16'd1;
            end
            if (read_dropped && read_drop_count != 16'hFFFF) begin
                read_drop_count <= read_drop_count + 16'd1;
            end
        end
    end

    // Round status
    always_ff @(posedge gclk) begin
        if (rst) begin
            round_count <= 32'd0;
            status_sat <= 8'd0;
            status_no_fit <= 1'b0;
            status_single <= 1'b0;
            status_zero <= 8'd0;
            last_origin <= 24'd0;
            last_spacing <= 24'd0;
            estimates <= 192'd0;
        end else if (fit_done) begin
            round_count <= round_count + 32'd1;
            status_sat <= est_sat;
            status_no_fit <= no_fit;
            status_single <= single_fit;
            status_zero <= est_zero;
            estimates <= est_freq;
            if (!no_fit) begin
                last_origin <= fit_origin;
                last_spacing <= fit_spacing;
            end
        end
    end

    // Readback
    logic [31:0] read_value;
    logic [23:0] estimate;

    assign estimate = estimates[24*cfg_addr[2:0] +: 24];

    always_comb begin
        case (cfg_addr)
            AddrId: read_value = foe_grade_pkg::OwnId ? foe_grade_pkg::OwnIdValue : IdValue;
            AddrPeriod: read_value = {24'd0, cfg_period};
            AddrWeightLo: read_value = cfg_weights[31:0];
            AddrWeightHi: read_value = cfg_weights[63:32];
            AddrStartOrigin: read_value = {8'd0, cfg_start_origin};
            AddrStartSpacing: read_value = {8'd0, cfg_start_spacing};
            AddrTargetOrigin: read_value = cfg_target_origin;
            AddrTargetSpacing: read_value = cfg_target_spacing;
            AddrStatus: read_value = {8'd0, status_zero, 6'd0, status_single, status_no_fit, status_sat};
            AddrBlockDrops: read_value = {bad_packet_count, out_of_turn_count};
            AddrOtherDrops: read_value = {read_drop_count, laser_drop_count};
            AddrRounds: read_value = round_count;
            AddrFitOrigin: read_value = {{8{last_origin[23]}}, last_origin};
            AddrFitSpacing: read_value = {{8{last_spacing[23]}}, last_spacing};
            default: begin
                if (cfg_addr[7:3] == AddrEstimateBase) begin
                    read_value = {{8{estimate[23]}}, estimate};
                end else begin
                    read_value = 32'd0;
                end
            end
        endcase
    end

    // Reply register
    always_ff @(posedge gclk) begin
        if (rst || rst_next) begin
            ret_tvalid <= 1'b0;
        end else if (cfg_rd && !read_drop) begin
            ret_tvalid <= 1'b1;
        end else if (ret_tready) begin
            ret_tvalid <= 1'b0;
        end
    end

    always_ff @(posedge gclk) begin
        if (cfg_rd && !read_drop) begin
            ret_tdata <= read_value;
        end
    end

    // Every reply is a one-beat packet
    assign ret_tlast = ret_tvalid;

endmodule
