// Block power accumulator. Every FFT bin is squared, scaled down by the period's shift
// and added into a 32-bit saturating bin. Positions 2i and 2i+1 share word i of the
// carrier's bank, so a bank sees a read in one cycle and a write in the next, and each
// word is read in cycle t and written in t+3. Y-pass results go to the peak unit as they
// are written, and the peak reads the neighbours of each peak through its own port.
module foe_accumulator (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        run,
    input  logic        fb_valid,
    input  logic [15:0] fb_re,
    input  logic [15:0] fb_im,
    input  logic [7:0]  fb_pos,
    input  logic        fb_pass,
    input  logic [2:0]  fb_carrier,
    input  logic [7:0]  cfg_period,
    output logic        wb_valid,
    output logic [2:0]  wb_carrier,
    output logic [7:0]  wb_bin,
    output logic [31:0] wb_value,
    output logic [3:0]  pair_done,
    output logic        round_start,
    input  logic        pk_rd_en,
    input  logic [1:0]  pk_rd_bank,
    input  logic [7:0]  pk_rd_addr,
    output logic [63:0] pk_rd_data
);

    logic gclk;

    foe_clock_gate u_clock_gate (
        .clk     (clk),
        .en      (run),
        .rst     (rst),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    function automatic logic [31:0] saturating_sum(input logic [31:0] bin, input logic [31:0] increment);
        logic [32:0] total;
        total = {1'b0, bin} + {1'b0, increment};
        return total[32] ? 32'hFFFF_FFFF : total[31:0];
    endfunction

    function automatic logic [6:0] reverse7(input logic [6:0] value);
        for (int i = 0; i < 7; i++) begin
            reverse7[i] = value[6 - i];
        end
    endfunction

    // Input registers, so the FFT's output wires do not reach into the squares
    logic        bin_valid;
    logic [15:0] bin_re;
    logic [15:0] bin_im;
    logic [7:0]  bin_pos;
    logic        bin_pass;
    logic [2:0]  bin_carrier;

    always_ff @(posedge gclk) begin
        if (rst) begin
            bin_valid <= 1'b0;
        end else begin
            bin_valid <= fb_valid;
        end
    end

    always_ff @(posedge gclk) begin
        bin_re <= fb_re;
        bin_im <= fb_im;
        bin_pos <= fb_pos;
        bin_pass <= fb_pass;
        bin_carrier <= fb_carrier;
    end

    // Round and period
    logic       first_bin;
    logic       period_open;
    logic [7:0] period_last;
    logic [7:0] round_count;
    logic       first_round;
    logic [2:0] shift;
    logic [2:0] next_shift;
    logic       period_end;
    logic       bin_clear;
    logic [2:0] bin_shift;

    assign first_bin = bin_valid & ~bin_pass & (bin_carrier == 3'd0) & (bin_pos == 8'd0);
    assign period_end = ~period_open | (round_count == period_last);
    assign bin_clear = ~bin_pass & (first_bin ? period_end : first_round);

    // The shift travels with each bin, because the last bins of a round are still in the
    // pipeline when the first bin of the next period latches a new one
    assign bin_shift = (first_bin & period_end) ? next_shift : shift;
    assign round_start = run & first_bin;

    // Shift is bitlen(R - 1) - 2, floored at zero, with cfg_period = R - 1
    always_comb begin
        casez (cfg_period)
            8'b1???????: next_shift = 3'd6;
            8'b01??????: next_shift = 3'd5;
            8'b001?????: next_shift = 3'd4;
            8'b0001????: next_shift = 3'd3;
            8'b00001???: next_shift = 3'd2;
            8'b000001??: next_shift = 3'd1;
            default:     next_shift = 3'd0;
        endcase
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            period_open <= 1'b0;
            period_last <= 8'd0;
            round_count <= 8'd0;
            first_round <= 1'b0;
            shift <= 3'd0;
        end else if (first_bin) begin
            period_open <= 1'b1;
            if (period_end) begin
                period_last <= cfg_period;
                round_count <= 8'd0;
                first_round <= 1'b1;
                shift <= next_shift;
            end else begin
                round_count <= round_count + 8'd1;
                first_round <= 1'b0;
            end
        end
    end

    // Squares, each component split at bit 8 into a signed high and an unsigned low byte
    logic signed [15:0] re_high;
    logic signed [15:0] im_high;
    logic signed [16:0] re_low;
    logic signed [16:0] im_low;

    assign re_high = 16'($signed(bin_re[15:8]));
    assign im_high = 16'($signed(bin_im[15:8]));
    assign re_low = {9'd0, bin_re[7:0]};
    assign im_low = {9'd0, bin_im[7:0]};

    logic               square_valid;
    logic [7:0]         square_pos;
    logic               square_pass;
    logic [2:0]         square_carrier;
    logic               square_clear;
    logic [2:0]         square_shift;
    logic [14:0]        re_high_square;
    logic [14:0]        im_high_square;
    logic signed [16:0] re_cross;
    logic signed [16:0] im_cross;
    logic [15:0]        re_low_square;
    logic [15:0]        im_low_square;

    always_ff @(posedge gclk) begin
        if (rst) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= bin_valid;
        end
    end

    always_ff @(posedge gclk) begin
        square_pos <= bin_pos;
        square_pass <= bin_pass;
        square_carrier <= bin_carrier;
        square_clear <= bin_clear;
        square_shift <= bin_shift;
        re_high_square <= 15'(re_high * re_high);
        im_high_square <= 15'(im_high * im_high);
        re_cross <= 17'(re_high) * re_low;
        im_cross <= 17'(im_high) * im_low;
        re_low_square <= 16'(re_low * re_low);
        im_low_square <= 16'(im_low * im_low);
    end

    // Power, re^2 + im^2 = high^2 * 2^16 + high * low * 2^9 + low^2 per component. The
    // high and low squares do not overlap, so each pair is joined rather than added, and
    // the two cross terms are summed beside them.
    logic               partial_valid;
    logic [7:0]         partial_pos;
    logic               partial_pass;
    logic [2:0]         partial_carrier;
    logic               partial_clear;
    logic [2:0]         partial_shift;
    logic [31:0]        partial_squares;
    logic signed [17:0] partial_cross;

    always_ff @(posedge gclk) begin
        if (rst) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= square_valid;
        end
    end

    always_ff @(posedge gclk) begin
        partial_pos <= square_pos;
        partial_pass <= square_pass;
        partial_carrier <= square_carrier;
        partial_clear <= square_clear;
        partial_shift <= square_shift;
        partial_squares <= {1'b0, re_high_square, re_low_square} + {1'b0, im_high_square, im_low_square};
        partial_cross <= 18'(re_cross) + 18'(im_cross);
    end

    logic        power_valid;
    logic [7:0]  power_pos;
    logic        power_pass;
    logic [2:0]  power_carrier;
    logic        power_clear;
    logic [2:0]  power_shift;
    logic [31:0] power_sum;

    always_ff @(posedge gclk) begin
        if (rst) begin
            power_valid <= 1'b0;
        end else begin
            power_valid <= partial_valid;
        end
    end

    always_ff @(posedge gclk) begin
        power_pos <= partial_pos;
        power_pass <= partial_pass;
        power_carrier <= partial_carrier;
        power_clear <= partial_clear;
        power_shift <= partial_shift;
        power_sum <= partial_squares + (32'(partial_cross) << 9);
    end

    // Scaled power, rounded half up
    logic        scaled_valid;
    logic [7:0]  scaled_pos;
    logic        scaled_pass;
    logic [2:0]  scaled_carrier;
    logic        scaled_clear;
    logic [31:0] scaled;
    logic [31:0] rounding;

    assign rounding = (32'd1 << power_shift) >> 1;

    always_ff @(posedge gclk) begin
        if (rst) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= power_valid;
        end
    end

    always_ff @(posedge gclk) begin
        scaled_pos <= power_pos;
        scaled_pass <= power_pass;
        scaled_carrier <= power_carrier;
        scaled_clear <= power_clear;
        scaled <= (power_sum + rounding) >> power_shift;
    end

    // Bank read, issued for the even bin of a word unless the pass clears
    logic       read_request;
    logic [1:0] read_bank;
    logic [7:0] read_address;

    assign read_request = power_valid & ~power_pos[0] & ~power_clear;
    assign read_bank = power_carrier[2:1];
    assign read_address = {power_carrier[0], power_pos[7:1]};

    // Read data and the even bin, held for the add
    logic [63:0] bank_read_data [4];
    logic [31:0] read_even;
    logic [31:0] read_odd;
    logic [31:0] held_even;

    always_ff @(posedge gclk) begin
        if (scaled_valid & ~scaled_pos[0]) begin
            held_even <= scaled;
            read_even <= bank_read_data[scaled_carrier[2:1]][31:0];
            read_odd <= bank_read_data[scaled_carrier[2:1]][63:32];
        end
    end

    // Add and saturate, then write back in the next cycle
    logic        write_valid;
    logic [1:0]  write_bank;
    logic [7:0]  write_address;
    logic        write_pass;
    logic [2:0]  write_carrier;
    logic [31:0] write_even;
    logic [31:0] write_odd;

    always_ff @(posedge gclk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= scaled_valid & scaled_pos[0];
        end
    end

    always_ff @(posedge gclk) begin
        if (scaled_valid & scaled_pos[0]) begin
            write_bank <= scaled_carrier[2:1];
            write_address <= {scaled_carrier[0], scaled_pos[7:1]};
            write_pass <= scaled_pass;
            write_carrier <= scaled_carrier;
            if (scaled_clear) begin
                write_even <= held_even;
                write_odd <= scaled;
            end else begin
                write_even <= saturating_sum(read_even, held_even);
                write_odd <= saturating_sum(read_odd, scaled);
            end
        end
    end

    // Banks
    for (genvar b = 0; b < 4; b++) begin : g_bank
        foe_accumulator_bank u_bank (
            .clk                      (clk),
            .accumulate_read          (run & read_request & (read_bank == b)),
            .accumulate_read_address  (read_address),
            .accumulate_write         (run & write_valid & (write_bank == b)),
            .accumulate_write_address (write_address),
            .accumulate_write_data    ({write_odd, write_even}),
            .peak_read                (pk_rd_en & (pk_rd_bank == b)),
            .peak_address             (pk_rd_addr),
            .read_data                (bank_read_data[b])
        );
    end

    // Write-back to the peak unit, the even bin in the write cycle and the odd bin after it
    logic       odd_pending;
    logic [3:0] pair_pending;

    always_ff @(posedge gclk) begin
        if (rst) begin
            odd_pending <= 1'b0;
            pair_pending <= 4'd0;
        end else begin
            odd_pending <= write_valid & write_pass;
            if (odd_pending & write_carrier[0] & (write_address[6:0] == 7'h7F)) begin
                pair_pending <= 4'd1 << write_carrier[2:1];
            end else begin
                pair_pending <= 4'd0;
            end
        end
    end

    assign wb_valid = run & ((write_valid & write_pass) | odd_pending);
    assign wb_carrier = write_carrier;
    assign wb_bin = {odd_pending, reverse7(write_address[6:0])};
    assign wb_value = odd_pending ? write_odd : write_even;
    assign pair_done = {4{run}} & pair_pending;

    // Peak read port, data registered two cycles after the request
    logic       peak_pending;
    logic [1:0] peak_bank;

    always_ff @(posedge clk) begin
        if (rst) begin
            peak_pending <= 1'b0;
        end else begin
            peak_pending <= pk_rd_en;
        end
    end

    always_ff @(posedge clk) begin
        if (pk_rd_en) begin
            peak_bank <= pk_rd_bank;
        end
        if (peak_pending) begin
            pk_rd_data <= bank_read_data[peak_bank];
        end
    end

    // Checks
    logic [3:0] bank_in_use;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_in_use[b] = (fb_valid & (fb_carrier[2:1] == b[1:0]))
                           | (bin_valid & (bin_carrier[2:1] == b[1:0]))
                           | (square_valid & (square_carrier[2:1] == b[1:0]))
                           | (partial_valid & (partial_carrier[2:1] == b[1:0]))
                           | (power_valid & (power_carrier[2:1] == b[1:0]))
                           | (scaled_valid & (scaled_carrier[2:1] == b[1:0]))
                           | ((write_valid | odd_pending) & (write_bank == b[1:0]));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(run && read_request && write_valid && read_bank == write_bank))
                else $error("bank %0d read and written in one cycle", read_bank);
            assert (!(pk_rd_en && bank_in_use[pk_rd_bank]))
                else $error("peak read of bank %0d while the accumulator uses it", pk_rd_bank);
        end
    end

    // Each word is written three run cycles after its read, in the alternate slot
    // A reset inside the window cancels the read, so the check waits three clean cycles
    assert property (@(posedge gclk) disable iff (rst)
        $past(read_request, 3) && !$past(rst, 1) && !$past(rst, 2) && !$past(rst, 3) |-> write_valid && write_bank == $past(read_bank, 3)
                                   && write_address == $past(read_address, 3))
        else $error("bank turnaround is not four cycles");

    assert property (@(posedge gclk) disable iff (rst)
        write_valid && !$past(scaled_clear) && !$past(rst, 1) && !$past(rst, 2) && !$past(rst, 3)
        |-> $past(read_request, 3))
        else $error("bank write without its read");

    assert property (@(posedge gclk) disable iff (rst) read_request |=> !read_request)
        else $error("two bank reads in consecutive cycles");

    assert property (@(posedge gclk) disable iff (rst) write_valid |=> !write_valid)
        else $error("two bank writes in consecutive cycles");

    // Bins k and k + 128 of a word must arrive in consecutive run cycles
    assert property (@(posedge gclk) disable iff (rst)
        square_valid && !square_pos[0] |=> square_valid && square_pos == {$past(square_pos[7:1]), 1'b1}
                                         && square_carrier == $past(square_carrier)
                                         && square_pass == $past(square_pass))
        else $error("odd bin does not follow its even bin");

endmodule
